# ----------------------------------------------------------------------
# eco_nets.tcl    Placement and routing of an ECO's changed nets
# ----------------------------------------------------------------------
# Sourced by the ECO stages after the routed database is read. A stage
# sets results and threads, and the globals block and tech come from here.

set block [ord::get_db_block]
set tech  [ord::get_db_tech]
source flow/wire_decode.tcl

# Drivers, loads and their places, a net at a time
proc net_shapes {} {
    set shapes [dict create]
    foreach net [$::block getNets] {
        if {[$net getSigType] ni {SIGNAL CLOCK}} {
            continue
        }
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$inst getMaster] getName] \
                [$inst getLocation] [$inst getOrient] [[$iterm getMTerm] getName]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

# Parasitics of the present design, extracted apart (eco_extract.tcl) and
# read for each corner of the session, or once in a session of one corner
proc load_extracted {spef corners} {
    write_db $::results/eco_check.odb
    set ::env(ECO_CHECK_DB) $::results/eco_check.odb
    set ::env(ECO_SPEF)     $spef
    exec openroad -exit -no_init -threads $::threads flow/eco_extract.tcl >@ stdout 2>@ stderr
    if {$corners eq {}} {
        read_spef $spef
    }
    foreach corner $corners {
        read_spef -corner $corner $spef
    }
}

# The wire of a routed net of the other database, written again here. Entry
# numbers differ between the two wires, so junctions are mapped.
proc copy_wire {source net} {
    global decoder opcodes block tech
    set encoder [odb::dbWireEncoder]
    $encoder begin [odb::dbWire_create $net]
    array set junction {}
    set x 0
    set y 0
    $decoder begin $source
    while {[set opcode [lindex $opcodes [$decoder next]]] ne "END_DECODE"} {
        switch $opcode {
            PATH {
                $encoder newPath [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            }
            JUNCTION {
                $encoder newPath $junction([$decoder getJunctionValue]) [$decoder getWireType]
            }
            SHORT {
                $encoder newPathShort $junction([$decoder getJunctionValue]) \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            }
            VWIRE {
                $encoder newPathVirtualWire $junction([$decoder getJunctionValue]) \
                    [$tech findLayer [[$decoder getLayer] getName]] [$decoder getWireType]
            }
            POINT {
                lassign [$decoder getPoint] x y
                set junction([$decoder getJunctionId]) [$encoder addPoint $x $y]
            }
            POINT_EXT {
                lassign [$decoder getPoint_ext] x y extension
                set junction([$decoder getJunctionId]) [$encoder addPoint $x $y $extension]
            }
            VIA {
                set via [$block findVia [[$decoder getVia] getName]]
                if {$via eq "NULL"} {
                    error "eco_nets: via [[$decoder getVia] getName] is missing"
                }
                set junction([$decoder getJunctionId]) [$encoder addVia $via]
            }
            TECH_VIA {
                set junction([$decoder getJunctionId]) [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            }
            RECT {
                set box [patch_box $source [$decoder getJunctionId] $x $y]
                if {$box eq {}} {
                    error "eco_nets: unreadable patch in [$net getName]"
                }
                lassign $box x1 y1 x2 y2
                $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
            }
            ITERM {
                set iterm [$decoder getITerm]
                $encoder addITerm [[$block findInst [[$iterm getInst] getName]] findITerm [[$iterm getMTerm] getName]]
            }
            BTERM {
                $encoder addBTerm [$block findBTerm [[$decoder getBTerm] getName]]
            }
            RULE {
                error "eco_nets: [$net getName] was routed with a non-default rule"
            }
        }
    }
    $encoder end
}

# Wires of the changed nets, from the routing session's database
proc copy_routed {file changed} {
    global block
    set routed [odb::dbDatabase_create]
    odb::read_db $routed $file
    set routed_block [[$routed getChip] getBlock]
    foreach name $changed {
        set wire [[$routed_block findNet $name] getWire]
        if {$wire eq "NULL"} {
            error "eco_nets: $name was not routed"
        }
        copy_wire $wire [$block findNet $name]
    }
    odb::dbDatabase_destroy $routed
}

proc supply_net {name} {
    expr {[[$::block findNet $name] getSigType] in {POWER GROUND}}
}

# A net named in a router marker, whose brackets may carry escapes
proc marker_net {name} {
    global block
    foreach candidate [list $name [string map {\\ {}} $name]] {
        if {[$block findNet $candidate] ne "NULL"} {
            return $candidate
        }
    }
    error "eco_nets: marker names an unknown net $name"
}

# Markers of the router's checker around each routed net (eco_check.tcl),
# as {type layer box nets blocked}, with the box in database units and
# blocked set where the marker names a blockage
proc checked_markers {routed stem} {
    write_db $stem.check.odb
    set channel [open $stem.check.txt w]
    puts $channel [join $routed "\n"]
    close $channel
    set ::env(ECO_CHECK_DB)     $stem.check.odb
    set ::env(ECO_NETS)         $stem.check.txt
    set ::env(ECO_CHECK_REPORT) $stem.check
    exec openroad -exit -no_init -threads $::threads flow/eco_check.tcl >@ stdout 2>@ stderr
    file delete $stem.check.odb
    return [read_markers $stem.check]
}

proc read_markers {file} {
    set units [$::block getDbUnitsPerMicron]
    set channel [open $file]
    set report [read $channel]
    close $channel
    set markers {}
    foreach text [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
        set number {\s*(-?[0-9.]+)\s*}
        if {![regexp "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)" $text \
                  -> x1 y1 x2 y2 layer]} {
            error "eco_nets: unreadable marker in $file: [string trim $text]"
        }
        set box [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
        set nets [lsort -unique [lmap {match net} [regexp -all -inline {net:(\S+)} $text] {marker_net $net}]]
        set blocked [regexp {obstruction:} $text]
        lappend markers [list [string trim [lindex [split $text "\n"] 0]] $layer $box $nets $blocked]
    }
    return [lsort -unique $markers]
}

# Corner spacing of each layer that has a rule, in database units, read
# from the technology LEF, since odb does not give the LEF58 table to Tcl
proc corner_spacings {} {
    set units [$::block getDbUnitsPerMicron]
    set channel [open $::env(TECH_LEF)]
    set layer {}
    set rule 0
    set spacings [dict create]
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^\s*LAYER\s+(\S+)} $line -> name]} {
            set layer $name
            set rule  0
        }
        if {[regexp {\mCORNERSPACING\s+(CONVEX|CONCAVE)CORNER} $line]} {
            set rule 1
        }
        if {$rule && [regexp {\mSPACING\s+([0-9.]+)} $line -> value]} {
            dict set spacings $layer [expr {round($value * $units)}]
            set rule 0
        }
    }
    close $channel
    return $spacings
}

# Boxes of a net's wire on one layer that reach into a window
proc wire_boxes {net layer window} {
    set wire [$net getWire]
    if {$wire eq "NULL"} {
        return {}
    }
    set boxes {}
    foreach piece [wire_pieces $wire] {
        switch [lindex $piece 0] {
            segment {
                lassign $piece kind piece_layer entry
                if {[$piece_layer getName] eq $layer} {
                    set shape [$wire getShape $entry]
                    lappend boxes [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
                    $shape -delete
                }
            }
            via {
                lassign $piece kind via x y
                foreach box [$via getBoxes] {
                    if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getName] eq $layer} {
                        lappend boxes [list [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}] \
                                            [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]]
                    }
                }
            }
            patch {
                lassign $piece kind piece_layer box
                if {[$piece_layer getName] eq $layer && $box ne {}} {
                    lappend boxes $box
                }
            }
        }
    }
    set inside {}
    foreach box $boxes {
        if {[overlaps $box $window]} {
            lappend inside $box
        }
    }
    return $inside
}

proc grown {box by} {
    lassign $box x1 y1 x2 y2
    list [expr {$x1 - $by}] [expr {$y1 - $by}] [expr {$x2 + $by}] [expr {$y2 + $by}]
}

proc clipped {box window} {
    lassign $box x1 y1 x2 y2
    lassign $window wx1 wy1 wx2 wy2
    list [expr {max($x1, $wx1)}] [expr {max($y1, $wy1)}] [expr {min($x2, $wx2)}] [expr {min($y2, $wy2)}]
}

# A held net's own pin access, a pin of it within twice the layer's
# spacing of a marker
proc at_pins {name layer box} {
    set window [grown $box [expr {2 * [[$::tech findLayer $layer] getSpacing]}]]
    foreach iterm [[$::block findNet $name] getITerms] {
        set pin [$iterm getBBox]
        if {[overlaps [list [$pin xMin] [$pin yMin] [$pin xMax] [$pin yMax]] $window]} {
            return 1
        }
    }
    return 0
}

proc overlaps {box other} {
    lassign $box x1 y1 x2 y2
    lassign $other ox1 oy1 ox2 oy2
    expr {$x2 >= $ox1 && $x1 <= $ox2 && $y2 >= $oy1 && $y1 <= $oy2}
}

# Blockages that stand for a held net's shapes at a marker, as {net layer
# box width}. The held part near the marker is grown by the layer's corner
# spacing less its spacing, and 1 more, so that a wire that keeps spacing
# to the blockage also keeps the corner rule to the held shape. Grown by
# the whole spacing, a blockage beside a routed net's pin cut off its
# access. The blockage carries the layer's width, so that the wide-metal
# spacing does not apply to it. A supply net, or a held net met only at
# its pins, is blocked at the marker box.
proc held_blockages {name layer box} {
    if {![info exists ::corner_spacing]} {
        set ::corner_spacing [corner_spacings]
    }
    set tech_layer [$::tech findLayer $layer]
    set spacing    [$tech_layer getSpacing]
    set growth     1
    if {[dict exists $::corner_spacing $layer]} {
        set growth [expr {max(1, [dict get $::corner_spacing $layer] - $spacing + 1)}]
    }
    set window [grown $box [expr {2 * $spacing}]]
    set shapes {}
    if {![supply_net $name]} {
        set shapes [wire_boxes [$::block findNet $name] $layer [grown $box 1]]
    }
    if {$shapes eq {}} {
        set shapes [list $box]
    }
    lmap shape $shapes {
        list $name $layer [grown [clipped $shape $window] $growth] [$tech_layer getWidth]
    }
}

# ----------------------------------------------------------------------
# Legalisation
# ----------------------------------------------------------------------

# Masters of every instance, taken before the edits
proc instance_masters {} {
    set masters [dict create]
    foreach inst [$::block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }
    return $masters
}

# Only new and resized cells move in legalisation. Every net whose pins
# changed or moved against the shapes taken before the edits loses its
# wire and is returned.
proc eco_place {masters before} {
    set locked {}
    foreach inst [$::block getInsts] {
        set name [$inst getName]
        if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $masters $name]
            && [dict get $masters $name] eq [[$inst getMaster] getName]} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
    check_placement -verbose

    set changed {}
    dict for {name pins} [net_shapes] {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$::block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend changed $name
        }
    }
    return $changed
}

# ----------------------------------------------------------------------
# Routing of the changed nets
# ----------------------------------------------------------------------

# The changed nets are routed in a session of their own, beside the
# other nets held as special wiring. A held net that the router names in a
# violation, such as a wire over a new buffer's pin, and the held net of a
# blockage that the router could not keep, are taken up and the pass is
# run again. After a clean route the new wires are copied and the checker
# looks around them. The router sees no corner spacing against special
# wiring, and taking up every held net that the checker named brought in
# more nets at each pass, 16, 33, 46 and 48 in flow run 16. So a routed
# net found in a violation with a held net is routed again alone, with the
# held net's shapes at the marker as a blockage. Only where the marker
# lies at the held net's own pin access, beside a pin of the routed net,
# is the held net taken up too, so that the router places both accesses.
# Fill is placed again at the end unless fill is 0. The nets routed in
# the end are returned.
proc eco_route {changed label {fill 1}} {
    set passes    6
    set routing   $changed
    set blockages {}
    set end_iter  4
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set stem $::results/eco_${label}_$pass
        set channel [open $stem.txt w]
        puts $channel [join $routing "\n"]
        close $channel
        set channel [open $stem.blockages w]
        foreach blockage $blockages {
            lassign $blockage name layer box width
            if {$name ni $routing} {
                puts $channel [list $layer {*}$box $width]
            }
        }
        close $channel
        write_def $stem.def
        set ::env(ECO_HOLD_DEF)  $stem.def
        set ::env(ECO_NETS)      $stem.txt
        set ::env(ECO_BLOCKAGES) $stem.blockages
        set ::env(ECO_ROUTED_DB) $stem.odb
        set ::env(ECO_DRC)       $stem.drc
        set ::env(ECO_END_ITER)  $end_iter
        exec openroad -exit -no_init -threads $::threads flow/eco_route.tcl >@ stdout 2>@ stderr

        # Violations that the router left
        set markers {}
        if {[file exists $stem.drc]} {
            set markers [read_markers $stem.drc]
        }
        set violations [llength $markers]
        set next  $routing
        set taken {}
        foreach marker $markers {
            lassign $marker type layer box nets blocked
            set owners {}
            if {$blocked} {
                foreach blockage $blockages {
                    lassign $blockage name blockage_layer blockage_box
                    if {$blockage_layer eq $layer && [overlaps $blockage_box [grown $box 1]] && $name ni $routing} {
                        lappend owners $name
                    }
                }
            }
            foreach name [lsort -unique [concat $nets $owners]] {
                if {$name ni $next && ![supply_net $name]} {
                    puts "ECO route: $type on $layer at $box, $name taken up"
                    lappend next $name
                    lappend taken $name
                }
            }
        }

        # Violations that the checker finds around the new wires
        set held_markers 0
        if {$violations == 0} {
            copy_routed $stem.odb $routing
            set next {}
            foreach marker [checked_markers $routing $stem] {
                lassign $marker type layer box nets
                set routed {}
                foreach name $nets {
                    if {$name in $routing} {
                        lappend routed $name
                    }
                }
                if {$routed eq {}} {
                    continue
                }
                foreach name $routed {
                    if {$name ni $next} {
                        lappend next $name
                    }
                }
                if {[llength $routed] == [llength $nets]} {
                    puts "ECO check: $type on $layer of [join $routed {, }]"
                }
                foreach name $nets {
                    if {$name in $routing || $name in $next} {
                        continue
                    }
                    incr held_markers
                    if {![supply_net $name] && [at_pins $name $layer $box]} {
                        puts "ECO check: $type on $layer between [join $routed {, }] and $name at its pin access, taken up"
                        lappend next $name
                        continue
                    }
                    puts "ECO check: $type on $layer between [join $routed {, }] and $name, blocked"
                    foreach blockage [held_blockages $name $layer $box] {
                        if {$blockage ni $blockages} {
                            lappend blockages $blockage
                        }
                    }
                }
            }
        }
        set ::eco_passes $pass
        puts "ECO $label, pass $pass: $violations routing violations, $held_markers checker markers\
              against held nets, [llength $next] nets to route again, [llength $blockages] blockages"
        if {$violations == 0 && $next eq {}} {
            break
        }
        # Violations with no held net to take up, such as spacing to supply
        # wiring, get one more pass with the stubborn-tile iterations
        if {$violations > 0 && $taken eq {}} {
            if {$end_iter > 4} {
                error "eco_nets: routing violations left in $stem.drc"
            }
            puts "ECO $label, pass $pass: violations with no net to take up, next pass with 8 router iterations"
            set end_iter 8
        }
        if {$pass == $passes} {
            error "eco_nets: violations left after $passes passes, see $stem.drc and $stem.check"
        }
        foreach name $next {
            set wire [[$::block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            if {$name ni $changed} {
                lappend changed $name
            }
        }
        set routing $next
    }
    if {$fill} {
        filler_placement $::env(FILL_CELLS)
        global_connect
    }
    return $changed
}
