# ----------------------------------------------------------------------
# spare_in_keepout.tcl    NAND2 of group 40 standing in the keep-out
# ----------------------------------------------------------------------
# expect: spare_zones
# edits: final placed

# Both databases are edited, as if placement had put the spare there, so
# that only the zone rule sees it
set block   [ord::get_db_block]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set inst    [$block findInst spare_g040_nand2_2]
$inst setPlacementStatus PLACED
$inst setLocation [expr {[$keepout xMin] + 10000}] [expr {[$keepout yMin] + 10800}]
$inst setPlacementStatus FIRM
