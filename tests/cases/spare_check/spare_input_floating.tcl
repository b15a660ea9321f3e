# ----------------------------------------------------------------------
# spare_input_floating.tcl    NAND2 input B of group 40 left floating
# ----------------------------------------------------------------------
# expect: spare_inputs

set block [ord::get_db_block]
set tie   [$block findNet [spare_tie_net 40]]
set inst  [$block findInst spare_g040_nand2_1]
$tie setDoNotTouch 0
$inst setDoNotTouch 0
[$inst findITerm B] disconnect
$inst setDoNotTouch 1
$tie setDoNotTouch 1
