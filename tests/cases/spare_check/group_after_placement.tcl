# ----------------------------------------------------------------------
# group_after_placement.tcl    Group 40 missing from the placed database
# ----------------------------------------------------------------------
# expect: placed_groups
# edits: placed

set block [ord::get_db_block]
set net   [$block findNet [spare_tie_net 40]]
$net setDoNotTouch 0
foreach cell [spare_group_cells 40] {
    set inst [$block findInst [lindex $cell 0]]
    $inst setDoNotTouch 0
    odb::dbInst_destroy $inst
}
odb::dbNet_destroy $net
