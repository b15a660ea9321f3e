# ----------------------------------------------------------------------
# macro_r90.tcl    Tag table turned by 90 degrees
# ----------------------------------------------------------------------
# expect: macro_orientation

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        $inst setPlacementStatus PLACED
        $inst setOrient R90
    }
}
