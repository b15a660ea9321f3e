# ----------------------------------------------------------------------
# route_south_margin_m2.tcl    Routed M2 segment in the margin below the keep-out
# ----------------------------------------------------------------------
# expect: keepout_m1_m3
# database: routed

set block [ord::get_db_block]
set core  [$block getCoreArea]

# Between the die edge and the core, where the abstract is open for the
# monitor's wiring
set encoder [routed_wire_encoder]
$encoder newPath [[ord::get_db_tech] findLayer M2] ROUTED
set y [expr {[$core yMin] / 2}]
$encoder addPoint [expr {[$core xMax] - 30000}] $y
$encoder addPoint [expr {[$core xMax] - 10000}] $y
$encoder end
