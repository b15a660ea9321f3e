# ----------------------------------------------------------------------
# eco_repair.tcl    Slew and load repair on the routed design
# ----------------------------------------------------------------------
# Run by ORFS's run target in the eco variant, with ECO_BASE naming the
# finished base results. The global route's estimate is short on a few
# long nets, so their extracted load breaks the driver's limits only after
# detailed routing. The repair reads the extracted parasitics
# (eco_extract.tcl), and only the nets that it touches are routed again
# (eco_route.tcl).

source $::env(SCRIPTS_DIR)/load.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl

set base    $::env(ECO_BASE)
set results $::env(RESULTS_DIR)
set rounds  3
set spef    $results/eco_round.spef
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

read_db $base/6_final.odb
read_sdc $base/6_final.sdc
source $::env(PLATFORM_DIR)/setRC.tcl
set_wire_rc -clock -layer M5
source flow/final_rc.tcl
source flow/wire_decode.tcl

set block [ord::get_db_block]
set tech  [ord::get_db_tech]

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

proc load_extracted {} {
    write_db $::results/eco_check.odb
    set ::env(ECO_CHECK_DB) $::results/eco_check.odb
    set ::env(ECO_SPEF)     $::spef
    exec openroad -exit -no_init -threads $::threads flow/eco_extract.tcl >@ stdout 2>@ stderr
    foreach corner $::env(CORNERS) {
        read_spef -corner $corner $::spef
    }
}

proc limit_violations {} {
    return [list [sta::max_slew_violation_count] [sta::max_capacitance_violation_count]]
}

proc report_round {title} {
    puts "ECO $title"
    report_check_types -max_slew -max_capacitance -violators -digits 4
    report_worst_slack -max -digits 2
    report_worst_slack -min -digits 2
    report_tns -digits 2
}

# A net over a limit gets a BUFx4f beside its driver, which takes every
# load more than 20 um away. On run 10, repair_design alone left one of the
# ten such nets over the slew limit, and could not mend it in a second round.
proc buffer_far_loads {} {
    global block
    with_output_to_variable text {
        report_check_types -max_slew -max_capacitance -violators
    }
    set nets [dict create]
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+/\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin]} {
            dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
        }
    }
    set reach [expr {20 * [$block getDbUnitsPerMicron]}]
    set buffers 0
    foreach name [dict keys $nets] {
        set net [$block findNet $name]
        set driver {}
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} {
                set driver [$iterm getInst]
            }
        }
        if {$driver eq {}} {
            continue
        }
        lassign [$driver getLocation] x y
        set far {}
        foreach iterm [$net getITerms] {
            lassign [[$iterm getInst] getLocation] load_x load_y
            if {[$iterm isInputSignal] && abs($load_x - $x) + abs($load_y - $y) > $reach} {
                lappend far [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
            }
        }
        if {$far eq {}} {
            continue
        }
        set units [$block getDbUnitsPerMicron]
        incr ::far_buffers
        insert_buffer -buffer_cell BUFx4f_ASAP7_75t_L -net [get_nets $name] -load_pins $far \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -buffer_name eco_far_buffer_$::far_buffers -net_name eco_far_net_$::far_buffers
        incr buffers
    }
    puts "ECO: $buffers buffers beside drivers"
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
                    error "eco_repair: via [[$decoder getVia] getName] is missing"
                }
                set junction([$decoder getJunctionId]) [$encoder addVia $via]
            }
            TECH_VIA {
                set junction([$decoder getJunctionId]) [$encoder addTechVia [$tech findVia [[$decoder getTechVia] getName]]]
            }
            RECT {
                set box [patch_box $source [$decoder getJunctionId] $x $y]
                if {$box eq {}} {
                    error "eco_repair: unreadable patch in [$net getName]"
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
                error "eco_repair: [$net getName] was routed with a non-default rule"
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
            error "eco_repair: $name was not routed"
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
    error "eco_repair: marker names an unknown net $name"
}

# Pairs of a routed net and a held net that the router's checker finds in
# one violation, around each routed net (eco_check.tcl). The router does not
# check corner spacing between its wires and the held ones, and run 12's
# sign-off found two such corners.
proc checked_pairs {routed stem} {
    write_db $stem.check.odb
    set channel [open $stem.check.txt w]
    puts $channel [join $routed "\n"]
    close $channel
    set ::env(ECO_CHECK_DB)     $stem.check.odb
    set ::env(ECO_NETS)         $stem.check.txt
    set ::env(ECO_CHECK_REPORT) $stem.check
    exec openroad -exit -no_init -threads $::threads flow/eco_check.tcl >@ stdout 2>@ stderr
    file delete $stem.check.odb

    set channel [open $stem.check]
    set report [read $channel]
    close $channel
    set pairs {}
    foreach marker [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {
        set nets [lmap {match net} [regexp -all -inline {net:(\S+)} $marker] {marker_net $net}]
        foreach net $nets {
            foreach other $nets {
                if {$net in $routed && $other ni $routed && [list $net $other] ni $pairs} {
                    puts "ECO check: [string trim [lindex [split $marker "\n"] 0]] between $net and $other"
                    lappend pairs [list $net $other]
                }
            }
        }
    }
    return $pairs
}

# ----------------------------------------------------------------------
# Extracted starting point
# ----------------------------------------------------------------------

load_extracted
set_propagated_clock [all_clocks]
report_round "start"

set far_buffers   0
set added_cells   0
set rerouted_nets 0

for {set round 1} {$round <= $rounds} {incr round} {
    lassign [limit_violations] slew_pins load_pins
    puts "ECO round $round: $slew_pins slew and $load_pins capacitance violations"
    if {$slew_pins == 0 && $load_pins == 0} {
        break
    }

    # ------------------------------------------------------------------
    # Repair on the extracted wires
    # ------------------------------------------------------------------

    remove_fillers
    set before [net_shapes]
    set cells_before [llength [$block getInsts]]
    set masters [dict create]
    foreach inst [$block getInsts] {
        dict set masters [$inst getName] [[$inst getMaster] getName]
    }

    # The margins catch nets just under a limit here that the final
    # extraction, which orders the new wires differently, puts just over it
    set_dont_use $::env(DONT_USE_CELLS)
    buffer_far_loads
    repair_design -slew_margin 3 -cap_margin 3 -verbose

    # Only new and resized cells move in legalisation
    set locked {}
    foreach inst [$block getInsts] {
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

    # Wires of every net whose pins changed or moved are rebuilt
    set after [net_shapes]
    set changed {}
    dict for {name pins} $after {
        if {![dict exists $before $name] || [dict get $before $name] ne $pins} {
            set net [$block findNet $name]
            if {[$net getWire] ne "NULL"} {
                odb::dbWire_destroy [$net getWire]
            }
            lappend changed $name
        }
    }
    set added [expr {[llength [$block getInsts]] - $cells_before}]
    puts "ECO round $round: $added cells added, [llength $changed] nets to route"
    if {$changed eq {}} {
        filler_placement $::env(FILL_CELLS)
        global_connect
        break
    }
    incr added_cells $added

    # ------------------------------------------------------------------
    # Changed nets routed in a session of their own
    # ------------------------------------------------------------------

    # A held net that the router finds in a violation, such as a wire over
    # a new buffer's pin, is taken up and the pass is run again. A held net
    # that the checker finds in a violation with a routed net is routed
    # again in the next pass together with that net, while every other net
    # keeps its new wire.
    set passes  6
    set routing $changed
    for {set pass 1} {$pass <= $passes} {incr pass} {
        set stem $results/eco_${round}_$pass
        set channel [open $stem.txt w]
        puts $channel [join $routing "\n"]
        close $channel
        write_def $stem.def
        set ::env(ECO_HOLD_DEF)  $stem.def
        set ::env(ECO_NETS)      $stem.txt
        set ::env(ECO_ROUTED_DB) $stem.odb
        set ::env(ECO_DRC)       $stem.drc
        exec openroad -exit -no_init -threads $threads flow/eco_route.tcl >@ stdout 2>@ stderr

        set markers ""
        if {[file exists $stem.drc]} {
            set channel [open $stem.drc]
            set markers [read $channel]
            close $channel
        }
        set violations [regexp -all {violation type} $markers]
        set next $routing
        foreach {match name} [regexp -all -inline {net:(\S+)} $markers] {
            set name [marker_net $name]
            if {![supply_net $name] && $name ni $next} {
                lappend next $name
            }
        }
        if {$violations == 0} {
            copy_routed $stem.odb $routing
            set next [lmap name [lsort -unique [join [checked_pairs $routing $stem]]] {
                if {[supply_net $name]} continue
                set name
            }]
        }
        puts "ECO round $round, pass $pass: $violations routing violations,\
              [llength $next] nets to route again"
        if {$violations == 0 && $next eq {}} {
            break
        }
        if {$violations > 0 && [llength $next] == [llength $routing]} {
            error "eco_repair: routing violations left in $stem.drc"
        }
        if {$pass == $passes} {
            error "eco_repair: violations left after $passes passes, see $stem.drc and $stem.check"
        }
        foreach name $next {
            set wire [[$block findNet $name] getWire]
            if {$wire ne "NULL"} {
                odb::dbWire_destroy $wire
            }
            if {$name ni $changed} {
                lappend changed $name
            }
        }
        set routing $next
    }
    incr rerouted_nets [llength $changed]

    filler_placement $::env(FILL_CELLS)
    global_connect

    load_extracted
    report_round "round $round"
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

lassign [limit_violations] slew_pins load_pins
puts "ECO result: $added_cells cells added, $rerouted_nets nets routed again,\
      $slew_pins slew and $load_pins capacitance violations left"
if {![design_is_routed]} {
    error "eco_repair: nets left unrouted"
}

write_db $results/6_1_fill.odb
file copy -force $base/6_final.sdc $results/6_1_fill.sdc
file copy -force $base/6_final.sdc $results/6_final.sdc
