# ----------------------------------------------------------------------
# spare_clock_loose.tcl    Spare flip-flop clock off its tie net
# ----------------------------------------------------------------------
# expect: unclocked

set block [ord::get_db_block]
set inst  [$block findInst spare_g000_sdfh_1]
set clock [$inst findITerm CLK]
[$clock getNet] setDoNotTouch 0
$clock disconnect
$clock connect [odb::dbNet_create $block spare_g000_loose_clock]
