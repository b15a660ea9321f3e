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
source flow/eco_nets.tcl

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

# One repair on the extracted wires: fillers out, the repair, the changed
# cells placed and their nets routed again, then a new extraction. Returns
# the cells added, or -1 where the repair changed no net.
proc repair_round {title label repair} {
    global block spef
    remove_fillers
    set before       [net_shapes]
    set masters      [instance_masters]
    set cells_before [llength [$block getInsts]]

    set_dont_use $::env(DONT_USE_CELLS)
    uplevel #0 $repair

    set changed [eco_place $masters $before]
    set added [expr {[llength [$block getInsts]] - $cells_before}]
    puts "ECO $title: $added cells added, [llength $changed] nets to route"
    if {$changed eq {}} {
        filler_placement $::env(FILL_CELLS)
        global_connect
        return -1
    }
    incr ::added_cells $added
    incr ::rerouted_nets [llength [eco_route $changed $label]]

    load_extracted $spef $::env(CORNERS)
    report_round $title
    return $added
}

# ----------------------------------------------------------------------
# Extracted starting point
# ----------------------------------------------------------------------

load_extracted $spef $::env(CORNERS)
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

    # The margins catch nets just under a limit here that the final
    # extraction, which orders the new wires differently, puts just over it
    set added [repair_round "round $round" $round {
        buffer_far_loads
        repair_design -slew_margin 3 -cap_margin 3 -verbose
    }]
    if {$added < 0} {
        break
    }
}

# ----------------------------------------------------------------------
# Setup on the extracted wires
# ----------------------------------------------------------------------

# Detailed routing can cost a wide-fanout net more than the global route
# estimated. On run 22 the key port's staging enable, 102 loads behind one
# buffer, fell from +5.2 ps at global route to -5.3 ps extracted. Such
# endpoints are mended here by resizing and buffering only, so that the
# logic stays as frozen.
set setup_margin  5
set setup_rounds  2
set setup_cells   0

for {set round 1} {$round <= $setup_rounds} {incr round} {
    set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
    puts "ECO setup round $round: worst setup slack [format %.2f $worst] ps"
    if {$worst >= $setup_margin} {
        break
    }

    # repair_timing routes what it changes again with the global router,
    # which crashes on the first resized cell (in GRT addDirtyNet) unless
    # this session has a global route of its own
    set added [repair_round "setup round $round" setup_$round {
        source $::env(FASTROUTE_TCL)
        source flow/route_layers.tcl
        global_route -allow_congestion
        repair_timing -setup -setup_margin $::setup_margin -repair_tns 100 -skip_pin_swap -skip_gate_cloning \
            -skip_buffer_removal -skip_last_gasp -verbose
    }]
    if {$added < 0} {
        break
    }
    incr setup_cells $added
}
puts "ECO setup result: $setup_cells cells added, worst setup slack\
      [format %.2f [sta::time_sta_ui [sta::worst_slack_cmd max]]] ps"

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

lassign [limit_violations] slew_pins load_pins
puts "ECO result: $added_cells cells added, $rerouted_nets nets routed again,\
      $slew_pins slew and $load_pins capacitance violations left"
if {![design_is_routed]} {
    error "eco_repair: nets left unrouted"
}

write_db $results/6_1_slew.odb
