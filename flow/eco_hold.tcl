# ----------------------------------------------------------------------
# eco_hold.tcl    Hold repair on the routed design at FF
# ----------------------------------------------------------------------
# Run by ORFS's run target in the eco variant after eco_repair.tcl. The
# flow repairs hold on estimates, which miss the extracted design by up to
# 16 ps on port paths. This stage times the extracted design at FF alone,
# with the port budgets resolved on the final tree as sign-off resolves
# them, and repairs every endpoint below ECO_HOLD_SLACK_MARGIN. The
# earlier margins leave it tens of endpoints; past ECO_HOLD_ENDPOINT_LIMIT
# it stops, since each fix is routed beside held wiring.

set results $::env(RESULTS_DIR)
set spef    $results/eco_hold.spef
set threads [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set margin  $::env(ECO_HOLD_SLACK_MARGIN)
set limit   $::env(ECO_HOLD_ENDPOINT_LIMIT)

set corner FF
source flow/corner_libs.tcl
read_db $results/6_1_slew.odb
source flow/eco_nets.tcl

# Endpoints below a hold slack, one path each
proc hold_endpoints {slack} {
    find_timing_paths -path_delay min -slack_max $slack -group_path_count 100000 -endpoint_path_count 1
}

proc report_hold {title} {
    set ends {}
    foreach path [hold_endpoints $::margin] {
        lappend ends [list [get_property $path slack] [get_full_name [get_property $path endpoint]]]
    }
    puts "ECO hold $title: [llength $ends] endpoints below $::margin ps"
    foreach end [lrange [lsort -real -index 0 $ends] 0 19] {
        puts [format "  %8.2f ps  %s" {*}$end]
    }
    report_worst_slack -min -digits 2
    report_worst_slack -max -digits 2
    return [llength $ends]
}

# ----------------------------------------------------------------------
# Extracted design at FF
# ----------------------------------------------------------------------

load_extracted $spef {}
set ::clock_tree_built 1
source $::env(FLOW_SDC)
set_propagated_clock [all_clocks]

# No sign-off mode times a path from scan_en, which is a constant in both
set_false_path -from [get_ports scan_en]

set found [report_hold "start"]
if {$found > $limit} {
    error "eco_hold: $found endpoints below $margin ps, more than the $limit this stage may repair"
}

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

set added_cells   0
set rerouted_nets 0
if {$found > 0} {
    remove_fillers
    set before       [net_shapes]
    set masters      [instance_masters]
    set cells_before [llength [$block getInsts]]

    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -hold -hold_margin $margin -verbose

    set changed [eco_place $masters $before]
    set added_cells [expr {[llength [$block getInsts]] - $cells_before}]
    puts "ECO hold: $added_cells cells added, [llength $changed] nets to route"
    if {$changed eq {}} {
        filler_placement $::env(FILL_CELLS)
        global_connect
    } else {
        set rerouted_nets [llength [eco_route $changed hold]]
    }

    load_extracted $spef {}
    report_hold "after repair"
}

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

puts "ECO hold result: $found endpoints below $margin ps repaired,\
      $added_cells cells added, $rerouted_nets nets routed again"
if {![design_is_routed]} {
    error "eco_hold: nets left unrouted"
}

write_db $results/6_1_fill.odb
file copy -force $::env(ECO_BASE)/6_final.sdc $results/6_1_fill.sdc
file copy -force $::env(ECO_BASE)/6_final.sdc $results/6_final.sdc
