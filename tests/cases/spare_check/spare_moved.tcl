# ----------------------------------------------------------------------
# spare_moved.tcl    AO21 of group 40 moved ten sites after placement
# ----------------------------------------------------------------------
# expect: spare_place

set inst [[ord::get_db_block] findInst spare_g040_ao21_1]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 540}] $y
$inst setPlacementStatus FIRM
