# ----------------------------------------------------------------------
# macro_near_edge.tcl    Tag table 5 um off the west edge
# ----------------------------------------------------------------------
# expect: macro_edges

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fakeram7_256x32"} {
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[$core xMin] + 5 * [$block getDbUnitsPerMicron]}] [lindex [$inst getLocation] 1]
    }
}
