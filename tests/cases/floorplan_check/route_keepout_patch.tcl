# ----------------------------------------------------------------------
# route_keepout_patch.tcl    Routed M2 patch alone inside the keep-out
# ----------------------------------------------------------------------
# expect: keepout_m1_m3
# database: routed

set block [ord::get_db_block]
set core  [$block getCoreArea]

# One point and a patch about it, so no segment carries the shape
set encoder [routed_wire_encoder]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
$encoder addPoint [expr {[$core xMax] - 20000}] [expr {[$core yMin] + 20000}]
$encoder addRect -100 -9 100 9
$encoder end
