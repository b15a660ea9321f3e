# ----------------------------------------------------------------------
# eco_route.tcl    Changed nets routed beside the held wiring
# ----------------------------------------------------------------------
# Run by the ECO stages in a session of its own, from the DEF of the
# changed design. The detailed router takes up every routed net again,
# however few changed, so the nets around the changed ones are held here
# as special wiring of the same shapes, which the router keeps as it is.
# Only the changed nets' new wires are taken back into the design. Read
# from the database instead of the DEF, the router stops in writing the
# held pins' access points.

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
proc copy_as_special {wire pieces swire} {
    foreach piece $pieces {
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
    if {[dict exists $to_route [$net getName]] || [$net isSpecial]} {
        continue
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        copy_as_special $wire [wire_pieces $wire] [odb::dbSWire_create $net ROUTED]
        odb::dbWire_destroy $wire
        incr held
    }
    $net setSpecial
}
puts "ECO route: $held nets held, [dict size $to_route] to route"

# ----------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------

# Held shapes at the corners that an earlier pass broke (eco_nets.tcl)
set tech    [ord::get_db_tech]
set blocked 0
if {[info exists ::env(ECO_BLOCKAGES)]} {
    set channel [open $::env(ECO_BLOCKAGES)]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {$line eq {}} {
            continue
        }
        lassign $line layer x1 y1 x2 y2 width
        set obstruction [odb::dbObstruction_create $block [$tech findLayer $layer] $x1 $y1 $x2 $y2]
        $obstruction setEffectiveWidth $width
        incr blocked
    }
    close $channel
}
puts "ECO route: $blocked blockages"

# ----------------------------------------------------------------------
# Changed nets
# ----------------------------------------------------------------------

source $::env(FASTROUTE_TCL)
source flow/route_layers.tcl
global_route

# Only the held pieces within 1 um of a changed net's guides are kept for
# the detailed router, which otherwise grew past 10 GB on the tie nets of
# 42 spare groups spread over the die. The global router saw all of them.
set units [$block getDbUnitsPerMicron]
set near  [dict create]
foreach name [dict keys $to_route] {
    foreach guide [[$block findNet $name] getGuides] {
        set box [$guide getBox]
        for {set x [expr {([$box xMin] - $units) / $units}]} {$x <= ([$box xMax] + $units) / $units} {incr x} {
            for {set y [expr {([$box yMin] - $units) / $units}]} {$y <= ([$box yMax] + $units) / $units} {incr y} {
                dict set near $x,$y 1
            }
        }
    }
}
if {[dict size $near] == 0} {
    error "eco_route: the global router left no guides"
}
set kept 0
foreach net [$block getNets] {
    if {![$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
        continue
    }
    foreach swire [$net getSWires] {
        set pieces 0
        foreach sbox [$swire getWires] {
            set inside 0
            for {set x [expr {[$sbox xMin] / $units}]} {$x <= [$sbox xMax] / $units && !$inside} {incr x} {
                for {set y [expr {[$sbox yMin] / $units}]} {$y <= [$sbox yMax] / $units && !$inside} {incr y} {
                    set inside [dict exists $near $x,$y]
                }
            }
            if {$inside} {
                incr pieces
            } else {
                odb::dbSBox_destroy $sbox
            }
        }
        incr kept $pieces
        if {$pieces == 0} {
            odb::dbSWire_destroy $swire
        }
    }
}
puts "ECO route: $kept held pieces near the guides kept, the rest set aside"

# A violation against held wiring cannot be mended here, so the router
# stops at iteration 4, before its first on stubborn tiles, and
# eco_nets.tcl takes up the held net instead. Over new cells under held
# wires, each stubborn-tile iteration grew the session by 5 to 8 GB. A
# pass after one that left violations with no held net to take up, such
# as spacing to supply wiring, gets four more iterations (ECO_END_ITER).
detailed_route -output_drc $::env(ECO_DRC) -droute_end_iter $::env(ECO_END_ITER) -verbose 1

write_db $::env(ECO_ROUTED_DB)
