# ----------------------------------------------------------------------
# keepout_m2_wire.tcl    M2 supply segment across the keep-out
# ----------------------------------------------------------------------
# expect: keepout_m1_m3

set block [ord::get_db_block]
set core  [$block getCoreArea]
set net   [$block findNet VSS]
set wire  [odb::dbSWire_create $net ROUTED]
set y     [expr {[$core yMin] + 20000}]
odb::dbSBox_create $wire [[ord::get_db_tech] findLayer M2] [expr {[$core xMax] - 60000}] $y [expr {[$core xMax] - 10000}] [expr {$y + 72}] STRIPE
