# ----------------------------------------------------------------------
# group_removed.tcl    Groups at the key macros' gap never placed
# ----------------------------------------------------------------------
# expect: spare_distance
# edits: final placed

# The port buffers in the gap between the two key macros lie farthest from
# any spare. Every group within 25 um of the gap's mouth is deleted, which
# leaves them more than 60 um from a spare, over the 55 um allowed inside
# the zones, on the placements tried.
set block  [ord::get_db_block]
set west   [[$block findInst u_keys.u_data_keys.u_macro] getBBox]
set east   [[$block findInst u_keys.u_tweak_keys.u_macro] getBBox]
set mouth_x [expr {([$west xMax] + [$east xMin]) / 2}]
set mouth_y [expr {min([$west yMin], [$east yMin])}]
set reach   [expr {25 * [$block getDbUnitsPerMicron]}]

set removed {}
foreach inst [$block getInsts] {
    if {![regexp "^${spare_prefix}g(\\d+)_tielo_1\$" [$inst getName] -> digits]} {
        continue
    }
    set box [$inst getBBox]
    if {abs([$box xMin] - $mouth_x) + abs([$box yMin] - $mouth_y) < $reach} {
        lappend removed [scan $digits %d]
    }
}
if {[llength $removed] == 0} {
    error "group_removed: no group near the gap"
}
foreach index $removed {
    set net [$block findNet [spare_tie_net $index]]
    $net setDoNotTouch 0
    foreach cell [spare_group_cells $index] {
        set inst [$block findInst [lindex $cell 0]]
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
    odb::dbNet_destroy $net
}
puts "group_removed: groups $removed deleted"
