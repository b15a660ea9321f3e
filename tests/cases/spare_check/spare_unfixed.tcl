# ----------------------------------------------------------------------
# spare_unfixed.tcl    XOR2 of group 40 left movable
# ----------------------------------------------------------------------
# expect: spare_place

[[ord::get_db_block] findInst spare_g040_xor2_1] setPlacementStatus PLACED
