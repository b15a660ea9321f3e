# ----------------------------------------------------------------------
# pin_m8.tcl    Key-port pin drawn on M8
# ----------------------------------------------------------------------
# expect: routing_layers

set block [ord::get_db_block]
set bpin  [lindex [[$block findBTerm key_valid] getBPins] 0]
set box   [lindex [$bpin getBoxes] 0]
set x1 [$box xMin]
set y1 [$box yMin]
set x2 [$box xMax]
set y2 [$box yMax]
odb::dbBox_destroy $box
odb::dbBox_create $bpin [[ord::get_db_tech] findLayer M8] $x1 $y1 $x2 $y2
