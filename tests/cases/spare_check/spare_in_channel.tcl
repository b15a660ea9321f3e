# ----------------------------------------------------------------------
# spare_in_channel.tcl    NOR2 of group 40 in a macro pin channel
# ----------------------------------------------------------------------
# expect: spare_zones
# edits: final placed

set block [ord::get_db_block]
set zone  [lsearch -inline -index 0 -glob [spare_zones $block] "channel *"]
lassign $zone name x1 y1 x2 y2
set inst [$block findInst spare_g040_nor2_2]
$inst setPlacementStatus PLACED
$inst setLocation [expr {($x1 + $x2) / 2}] [expr {($y1 + $y2) / 2}]
$inst setPlacementStatus FIRM
