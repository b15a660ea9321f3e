# ----------------------------------------------------------------------
# route_keepout_m3.tcl    Routed M3 signal segment across the keep-out
# ----------------------------------------------------------------------
# expect: keepout_m1_m3
# database: routed

set block [ord::get_db_block]
set core  [$block getCoreArea]

set encoder [routed_wire_encoder]
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
set x [expr {[$core xMax] - 20000}]
$encoder addPoint $x [expr {[$core yMin] + 10000}]
$encoder addPoint $x [expr {[$core yMin] + 30000}]
$encoder end
