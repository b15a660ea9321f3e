# ----------------------------------------------------------------------
# eco_route.tcl    Changed nets routed beside the held wiring
# ----------------------------------------------------------------------
# Run by eco_repair.tcl in a session of its own, from the DEF of the
# repaired design. The detailed router takes up every routed net again,
# however few changed, so every net but the changed ones is held here as
# special wiring of the same shapes, which the router keeps as it is. Only
# the changed nets' new wires are taken back into the design. Read from
# the database instead of the DEF, the router stops in writing the held
# pins' access points.

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
    read_lef $lef
}
read_def $::env(ECO_HOLD_DEF)

set block [ord::get_db_block]
source flow/wire_decode.tcl

set channel [open $::env(ECO_NETS)]
set to_route [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set to_route $name 1
}
close $channel

# Segments, vias and patches of a wire as boxes of a special wire
proc copy_as_special {wire swire} {
    foreach piece [wire_pieces $wire] {
        switch [lindex $piece 0] {
            segment {
                lassign $piece kind layer entry
                set shape [$wire getShape $entry]
                odb::dbSBox_create $swire $layer [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] NONE
                $shape -delete
            }
            via {
                lassign $piece kind via x y
                odb::dbSBox_create $swire $via $x $y NONE
            }
            patch {
                lassign $piece kind layer box
                if {$box eq {}} {
                    error "eco_route: unreadable patch in [[$wire getNet] getName]"
                }
                lassign $box x1 y1 x2 y2
                odb::dbSBox_create $swire $layer $x1 $y1 $x2 $y2 NONE
            }
        }
    }
}

# ----------------------------------------------------------------------
# Held wiring
# ----------------------------------------------------------------------

set held 0
foreach net [$block getNets] {
    set wire [$net getWire]
    if {$wire eq "NULL" || [dict exists $to_route [$net getName]]} {
        continue
    }
    copy_as_special $wire [odb::dbSWire_create $net ROUTED]
    odb::dbWire_destroy $wire
    $net setSpecial
    incr held
}
puts "ECO route: $held nets held, [dict size $to_route] to route"

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source flow/route_layers.tcl
global_route
# A violation against held wiring cannot be mended here, so the router
# stops early and eco_repair.tcl takes up the held net instead
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter 20 -verbose 1

write_db $::env(ECO_ROUTED_DB)
