# ----------------------------------------------------------------------
# dont_touch_cleared.tcl    NAND2 of group 40 no longer dont_touch
# ----------------------------------------------------------------------
# expect: dont_touch

[[ord::get_db_block] findInst spare_g040_nand2_1] setDoNotTouch 0
