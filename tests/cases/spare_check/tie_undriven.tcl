# ----------------------------------------------------------------------
# tie_undriven.tcl    Tie cell of group 40 off its tie net
# ----------------------------------------------------------------------
# expect: tie_nets

set block [ord::get_db_block]
set tie   [$block findNet [spare_tie_net 40]]
set inst  [$block findInst spare_g040_tielo_1]
$tie setDoNotTouch 0
$inst setDoNotTouch 0
[$inst findITerm L] disconnect
$inst setDoNotTouch 1
$tie setDoNotTouch 1
