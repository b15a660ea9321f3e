# ----------------------------------------------------------------------
# floorplan_check.tcl    Floorplan and layer targets of a database
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init scripts/floorplan_check.tcl
#   env CHECK_DB       placed (or later) database
#   env CHECK_NETLISTS netlists to search for the withdrawn RAM (optional)
#   env CHECK_DATABASES further databases to search for it (optional)
#   env CHECK_UTIL     target utilization in percent, empty to skip
#
# Prints one line per rule and ends with FLOORPLAN CHECK PASS, or with
# FLOORPLAN CHECK FAIL and exit status 1.

source scripts/verdict.tcl

if {![info exists ::env(CHECK_DB)] || ![file exists $::env(CHECK_DB)]} {
    puts "FAIL  database               none given in CHECK_DB, or missing"
    puts "FLOORPLAN CHECK FAIL"
    exit 1
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
set dbu   [$block getDbUnitsPerMicron]

proc um {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc overlaps {box x1 y1 x2 y2} {
    return [expr {[$box xMin] < $x2 && [$box xMax] > $x1 && [$box yMin] < $y2 && [$box yMax] > $y1}]
}

set core [$block getCoreArea]
set die  [$block getDieArea]
set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]
set core_width  [expr {$core_x2 - $core_x1}]
set core_height [expr {$core_y2 - $core_y1}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set ratio [expr {double([$die dx]) / [$die dy]}]
verdict outline [expr {abs($ratio - 1.25) < 0.005}] [format "die %.3f x %.3f um, %.4f:1" [um [$die dx]] [um [$die dy]] $ratio]

# ----------------------------------------------------------------------
# Keep-out
# ----------------------------------------------------------------------

# The box is derived from the core here, not read from the floorplan's
# own blockage, so a smaller reservation would show as cells inside it.
set keepout_x1 [expr {$core_x2 - int(0.20 * $core_width)}]
set keepout_y1 $core_y1
set keepout_x2 $core_x2
set keepout_y2 [expr {$core_y1 + int(ceil(0.25 * $core_height))}]
set keepout_area [expr {($keepout_x2 - $keepout_x1) * double($keepout_y2 - $keepout_y1)}]

set inside {}
foreach inst [$block getInsts] {
    if {[overlaps [$inst getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        lappend inside [$inst getName]
    }
}
verdict keepout_instances [expr {[llength $inside] == 0}] \
    "[llength $inside] cells or macros in [format {%.2f %.2f %.2f %.2f} [um $keepout_x1] [um $keepout_y1] [um $keepout_x2] [um $keepout_y2]] [lrange $inside 0 4]"

set rows_inside 0
foreach row [$block getRows] {
    if {[overlaps [$row getBBox] $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]} {
        incr rows_inside
    }
}
verdict keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows reach into the keep-out"

# Shapes on M1 to M3: supply wires and vias, signal wires and vias, pins.
# The hand-off abstract opens these layers over the keep-out and the die
# margin south of it, so that the monitor can be wired out of the south
# edge, so the margin is searched too.
set keepout_y1 [$die yMin]

set low_layers {}
foreach name {M1 M2 M3} {
    lappend low_layers [[$tech findLayer $name] getNumber]
}
proc low_shape {box} {
    global low_layers keepout_x1 keepout_y1 keepout_x2 keepout_y2
    return [overlaps $box $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2]
}
proc on_low_layer {layer} {
    global low_layers
    return [expr {$layer ne "NULL" && [$layer getNumber] in $low_layers}]
}

# Routed wires are decoded once here, and the layers that each signal wire
# reaches are kept for the layer rule below
source flow/wire_decode.tcl
foreach layer [$tech getLayers] {
    set layer_name($layer) [$layer getName]
    set layer_low($layer)  [on_low_layer $layer]
}

# Bottom and top layer of a via, and the box of its M1 to M3 shapes about
# its origin (empty when it has none)
proc via_reach {via} {
    global via_cache
    if {![info exists via_cache($via)]} {
        set reach {}
        foreach box [$via getBoxes] {
            if {![on_low_layer [$box getTechLayer]]} {
                continue
            }
            if {$reach eq {}} {
                set reach [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
            } else {
                lassign $reach x1 y1 x2 y2
                set reach [list [expr {min($x1, [$box xMin])}] [expr {min($y1, [$box yMin])}] \
                                [expr {max($x2, [$box xMax])}] [expr {max($y2, [$box yMax])}]]
            }
        }
        set via_cache($via) [list [$via getBottomLayer] [$via getTopLayer] $reach]
    }
    return $via_cache($via)
}

# Every segment, via and patch of a routed wire. Returns the routing layers
# that the wire reaches and the M1 to M3 layers on which it enters the
# keep-out. A via is judged by its top layer for the layer rule, because
# the bottom of every VIA12 lands on an M1 cell pin.
proc read_wire {wire} {
    global layer_name layer_low dbu keepout_x1 keepout_y1 keepout_x2 keepout_y2
    array set reached {}
    array set entered {}
    foreach piece [wire_pieces $wire] {
        switch [lindex $piece 0] {
            segment {
                lassign $piece kind layer entry x1 y1 x2 y2
                set reached($layer_name($layer)) 1
                # Shapes are taken from odb only for segments that end within
                # 1 um of the box, far wider than any M1 to M3 wire
                if {$layer_low($layer) && min($x1, $x2) < $keepout_x2 + $dbu && max($x1, $x2) > $keepout_x1 - $dbu
                        && min($y1, $y2) < $keepout_y2 + $dbu && max($y1, $y2) > $keepout_y1 - $dbu} {
                    set shape [$wire getShape $entry]
                    if {[low_shape $shape]} {
                        set entered($layer_name($layer)) 1
                    }
                    $shape -delete
                }
            }
            via {
                lassign $piece kind via x y
                lassign [via_reach $via] bottom top reach
                set reached($layer_name($top)) 1
                if {$reach ne {}} {
                    lassign $reach x1 y1 x2 y2
                    if {$x + $x1 < $keepout_x2 && $x + $x2 > $keepout_x1 && $y + $y1 < $keepout_y2 && $y + $y2 > $keepout_y1} {
                        set entered($layer_name($bottom)) 1
                    }
                }
            }
            patch {
                lassign $piece kind layer box
                set reached($layer_name($layer)) 1
                if {!$layer_low($layer)} {
                    continue
                }
                if {$box eq {}} {
                    set label "$layer_name($layer) patch unreadable"
                    set entered($label) 1
                    continue
                }
                lassign $box x1 y1 x2 y2
                if {$x1 < $keepout_x2 && $x2 > $keepout_x1 && $y1 < $keepout_y2 && $y2 > $keepout_y1} {
                    set entered($layer_name($layer)) 1
                }
            }
        }
    }
    return [list [lsort [array names reached]] [lsort [array names entered]]]
}

set shapes {}
foreach net [$block getNets] {
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            if {[$box isVia]} {
                set via [$box getTechVia]
                if {$via eq "NULL"} {
                    set via [$box getBlockVia]
                }
                set layers [list [$via getBottomLayer]]
            } else {
                set layers [list [$box getTechLayer]]
            }
            foreach layer $layers {
                if {[on_low_layer $layer] && [low_shape $box]} {
                    lappend shapes "[$net getName]/[$layer getName]"
                    break
                }
            }
        }
    }
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        lassign [read_wire $wire] wire_layers([$net getName]) entered
        foreach layer $entered {
            lappend shapes "[$net getName]/$layer"
        }
    }
}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[on_low_layer [$box getTechLayer]] && [low_shape $box]} {
                lappend shapes "pin [$bterm getName]"
            }
        }
    }
}
# Cell pins and obstructions of the cells next to the box; their M1 rails
# reach 9 nm past the cell outline
proc placed_box {inst box} {
    lassign [$inst getOrigin] x y
    set x1 [$box xMin]
    set y1 [$box yMin]
    set x2 [$box xMax]
    set y2 [$box yMax]
    switch [$inst getOrient] {
        R0   { return [list [expr {$x + $x1}] [expr {$y + $y1}] [expr {$x + $x2}] [expr {$y + $y2}]] }
        MX   { return [list [expr {$x + $x1}] [expr {$y - $y2}] [expr {$x + $x2}] [expr {$y - $y1}]] }
        MY   { return [list [expr {$x - $x2}] [expr {$y + $y1}] [expr {$x - $x1}] [expr {$y + $y2}]] }
        R180 { return [list [expr {$x - $x2}] [expr {$y - $y2}] [expr {$x - $x1}] [expr {$y - $y1}]] }
    }
    error "floorplan_check: [$inst getName] in [$inst getOrient]"
}
set margin [expr {$dbu / 10}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || ![overlaps [$inst getBBox] [expr {$keepout_x1 - $margin}] [expr {$keepout_y1 - $margin}] \
            [expr {$keepout_x2 + $margin}] [expr {$keepout_y2 + $margin}]]} {
        continue
    }
    set boxes [$master getObstructions]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            lappend boxes {*}[$mpin getGeometry]
        }
    }
    foreach box $boxes {
        if {![on_low_layer [$box getTechLayer]]} {
            continue
        }
        lassign [placed_box $inst $box] x1 y1 x2 y2
        if {$x1 < $keepout_x2 && $x2 > $keepout_x1 && $y1 < $keepout_y2 && $y2 > $keepout_y1} {
            lappend shapes "[$inst getName]/[[$box getTechLayer] getName]"
            break
        }
    }
}
verdict keepout_m1_m3 [expr {[llength $shapes] == 0}] "[llength $shapes] shapes on M1 to M3 [lrange [lsort -unique $shapes] 0 4]"

# ----------------------------------------------------------------------
# Utilization against the core less the keep-out
# ----------------------------------------------------------------------

set cell_area  0.0
set macro_area 0.0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {double([$master getWidth]) * [$master getHeight]}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {![$master isFiller]} {
        set cell_area [expr {$cell_area + $area}]
    }
}
set free_area [expr {double($core_width) * $core_height - $keepout_area}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $free_area}]
set detail [format "%.1f%% (cells and taps %.0f um2, macros %.0f um2, core less keep-out %.0f um2)" \
    $utilization [expr {$cell_area / $dbu / $dbu}] [expr {$macro_area / $dbu / $dbu}] [expr {$free_area / $dbu / $dbu}]]
if {[info exists ::env(CHECK_UTIL)] && $::env(CHECK_UTIL) ne ""} {
    verdict utilization [expr {abs($utilization - $::env(CHECK_UTIL)) <= 1.0}] "$detail, target $::env(CHECK_UTIL)% within 1 point"
} else {
    puts [format "note  %-22s %s" utilization $detail]
}

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set bad_orient {}
set bad_edge {}
set macros 0
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    incr macros
    if {[$inst getOrient] ni {R0 MY}} {
        lappend bad_orient "[$inst getName] [$inst getOrient]"
    }
    # Flush with each core edge (on the track grid) or at least 14 um off it
    set box [$inst getBBox]
    foreach gap [list [expr {[$box xMin] - $core_x1}] [expr {$core_x2 - [$box xMax]}] \
                      [expr {[$box yMin] - $core_y1}] [expr {$core_y2 - [$box yMax]}]] {
        if {[um $gap] < -0.001 || ([um $gap] > 0.1 && [um $gap] < 14.0)} {
            lappend bad_edge "[$inst getName] [format %.2f [um $gap]]"
        }
    }
}
verdict macro_orientation [expr {$macros > 0 && [llength $bad_orient] == 0}] "$macros macros, [llength $bad_orient] not R0 or MY $bad_orient"
verdict macro_edges [expr {[llength $bad_edge] == 0}] "[llength $bad_edge] macros between 0.1 and 14 um from the core edge [lrange $bad_edge 0 3]"

# ----------------------------------------------------------------------
# Pin sides
# ----------------------------------------------------------------------

set die_x1 [$die xMin]
set die_y1 [$die yMin]
set die_x2 [$die xMax]
set die_y2 [$die yMax]

proc side {box} {
    global die_x1 die_y1 die_x2 die_y2
    if {[$box xMin] <= $die_x1} { return west }
    if {[$box xMax] >= $die_x2} { return east }
    if {[$box yMin] <= $die_y1} { return south }
    if {[$box yMax] >= $die_y2} { return north }
    return inside
}

# pattern, edge, and the span along that edge as fractions of the die
set rules {
    rd_axis_*     west  0.0 1.0
    pg_axis_*     east  keepout 1.0
    key_*         north 0.0 1.0
    purge_*       north 0.0 1.0
    ahb_*         north 0.0 0.5
    clk_*         north 0.0 0.75
    rst_*         north 0.0 0.75
    scan_*        south 0.0 keepout
}
set misplaced {}
set signal_pins 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    incr signal_pins
    set rule {}
    foreach {pattern edge from to} $rules {
        if {[string match $pattern $name]} {
            set rule [list $edge $from $to]
            break
        }
    }
    if {$rule eq {}} {
        lappend misplaced "$name (no rule)"
        continue
    }
    lassign $rule edge from to
    set boxes 0
    foreach bpin [$bterm getBPins] {
        incr boxes [llength [$bpin getBoxes]]
    }
    if {$boxes == 0} {
        lappend misplaced "$name (unplaced)"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set found [side $box]
            if {$edge in {west east}} {
                set position [expr {double([$box yMin] - $die_y1) / ($die_y2 - $die_y1)}]
                set keepout_edge [expr {double($keepout_y2 - $die_y1) / ($die_y2 - $die_y1)}]
            } else {
                set position [expr {double([$box xMin] - $die_x1) / ($die_x2 - $die_x1)}]
                set keepout_edge [expr {double($keepout_x1 - $die_x1) / ($die_x2 - $die_x1)}]
            }
            if {$from eq "keepout"} { set from $keepout_edge }
            if {$to eq "keepout"} { set to $keepout_edge }
            if {$found ne $edge || $position < $from || $position > $to} {
                lappend misplaced "$name ($found [format %.2f $position])"
            }
        }
    }
}
verdict pin_sides [expr {$signal_pins > 0 && [llength $misplaced] == 0}] "$signal_pins signal pins, [llength $misplaced] misplaced [lrange $misplaced 0 4]"

# ----------------------------------------------------------------------
# Layers
# ----------------------------------------------------------------------

# Signals on M2 to M7 (pins and routed wires); supply pins on M8 and M9
set signal_layers {M2 M3 M4 M5 M6 M7}
set off_layer {}
foreach bterm [$block getBTerms] {
    set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
    if {$supply && [llength [$bterm getBPins]] == 0} {
        lappend off_layer "pin [$bterm getName] none"
    }
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            if {(!$supply && $layer ni $signal_layers) || ($supply && $layer ni {M8 M9})} {
                lappend off_layer "pin [$bterm getName] $layer"
            }
        }
    }
}
foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
        continue
    }
    if {![info exists wire_layers([$net getName])]} {
        continue
    }
    foreach layer $wire_layers([$net getName]) {
        if {$layer ni $signal_layers} {
            lappend off_layer "[$net getName] $layer"
            break
        }
    }
}
verdict routing_layers [expr {[llength $off_layer] == 0}] "[llength $off_layer] pins or nets off their layers [lrange $off_layer 0 4]"

# ----------------------------------------------------------------------
# Withdrawn RAM
# ----------------------------------------------------------------------

set withdrawn fakeram_256x128
set found {}
foreach lib [[ord::get_db] getLibs] {
    if {[$lib findMaster $withdrawn] ne "NULL"} {
        lappend found "library [$lib getName]"
    }
}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq $withdrawn} {
        lappend found "instance [$inst getName]"
    }
}
set netlists {}
if {[info exists ::env(CHECK_NETLISTS)]} {
    set netlists $::env(CHECK_NETLISTS)
}
foreach netlist $netlists {
    if {![file exists $netlist]} {
        lappend found "missing netlist $netlist"
        continue
    }
    set channel [open $netlist]
    set text [read $channel]
    close $channel
    if {[string first $withdrawn $text] >= 0} {
        lappend found "netlist $netlist"
    }
}
# Other databases of the flow are searched as bytes: a master's name is
# stored in every database that holds an instance of it
set databases {}
if {[info exists ::env(CHECK_DATABASES)]} {
    set databases $::env(CHECK_DATABASES)
}
foreach database $databases {
    set channel [open $database rb]
    set bytes [read $channel]
    close $channel
    if {[string first $withdrawn $bytes] >= 0} {
        lappend found "database $database"
    }
}
verdict withdrawn_ram [expr {[llength $found] == 0}] \
    "[llength $netlists] netlists, [expr {[llength $databases] + 1}] databases searched [lrange $found 0 4]"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "FLOORPLAN CHECK FAIL ($failures rules)"
    exit 1
}
puts "FLOORPLAN CHECK PASS"
