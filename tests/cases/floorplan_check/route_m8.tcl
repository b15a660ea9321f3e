# ----------------------------------------------------------------------
# route_m8.tcl    Routed signal segment on M8
# ----------------------------------------------------------------------
# expect: routing_layers
# database: routed

set block [ord::get_db_block]
set die   [$block getDieArea]

set encoder [routed_wire_encoder]
$encoder newPath [[ord::get_db_tech] findLayer M8] ROUTED
set y [expr {[$die yMax] / 2}]
$encoder addPoint [expr {[$die xMax] / 2}] $y
$encoder addPoint [expr {[$die xMax] / 2 + 10000}] $y
$encoder end
