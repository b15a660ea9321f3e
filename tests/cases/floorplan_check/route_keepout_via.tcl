# ----------------------------------------------------------------------
# route_keepout_via.tcl    Routed VIA12 alone inside the keep-out
# ----------------------------------------------------------------------
# expect: keepout_m1_m3
# database: routed

set block [ord::get_db_block]
set core  [$block getCoreArea]
set tech  [ord::get_db_tech]

set encoder [routed_wire_encoder]
$encoder newPath [$tech findLayer M1] ROUTED
$encoder addPoint [expr {[$core xMax] - 25000}] [expr {[$core yMin] + 25000}]
$encoder addTechVia [$tech findVia VIA12]
$encoder end
