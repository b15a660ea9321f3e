# ----------------------------------------------------------------------
# route_via_m8.tcl    Routed signal via from M7 up to M8
# ----------------------------------------------------------------------
# expect: routing_layers
# database: routed

set block [ord::get_db_block]
set die   [$block getDieArea]
set tech  [ord::get_db_tech]

set encoder [routed_wire_encoder]
$encoder newPath [$tech findLayer M7] ROUTED
$encoder addPoint [expr {[$die xMax] / 2}] [expr {[$die yMax] / 2}]
$encoder addTechVia [$tech findVia VIA78]
$encoder end
