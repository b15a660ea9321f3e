# ----------------------------------------------------------------------
# pin_east.tcl    Read-stream pin moved to the east edge
# ----------------------------------------------------------------------
# expect: pin_sides

set block [ord::get_db_block]
set die   [$block getDieArea]
set bpin  [lindex [[$block findBTerm {rd_axis_tdata[0]}] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set layer [$box getTechLayer]
set y     [$box yMin]
set height [$box getDY]
odb::dbBox_destroy $box
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 200}] $y [$die xMax] [expr {$y + $height}]
