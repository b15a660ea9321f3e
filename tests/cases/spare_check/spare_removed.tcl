# ----------------------------------------------------------------------
# spare_removed.tcl    Second NAND2 of group 40 deleted
# ----------------------------------------------------------------------
# expect: spare_groups

# odb keeps a dont_touch net's pins, so the tie net is released for the edit
set block [ord::get_db_block]
set tie   [$block findNet [spare_tie_net 40]]
set inst  [$block findInst spare_g040_nand2_2]
$tie setDoNotTouch 0
$inst setDoNotTouch 0
odb::dbInst_destroy $inst
$tie setDoNotTouch 1
