# ----------------------------------------------------------------------
# eco_hold.tcl    Hold repair on the routed design at FF
# ----------------------------------------------------------------------
# Run by ORFS's run target in the eco variant after eco_repair.tcl. The
# flow repairs hold on estimates, which miss the extracted design by up to
# 16 ps on port paths. This stage repairs every endpoint below
# ECO_HOLD_SLACK_MARGIN on the extracted design at FF, with the port
# budgets resolved on the final tree as sign-off resolves them, and stops
# the build where a repair leaves a path below ECO_HOLD_SETUP_MARGIN of
# setup slack at SS. The earlier margins leave it tens of endpoints; past
# ECO_HOLD_ENDPOINT_LIMIT it stops, since each fix is routed beside held
# wiring.

foreach setting {ECO_HOLD_SLACK_MARGIN ECO_HOLD_SETUP_MARGIN ECO_HOLD_ENDPOINT_LIMIT} {
    if {![info exists ::env($setting)] || ![string is double -strict $::env($setting)]} {
        error "eco_hold: $setting must be set to a number"
    }
}

set results      $::env(RESULTS_DIR)
set spef         $results/eco_hold.spef
set threads      [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]
set margin       $::env(ECO_HOLD_SLACK_MARGIN)
set limit        $::env(ECO_HOLD_ENDPOINT_LIMIT)
set setup_margin $::env(ECO_HOLD_SETUP_MARGIN)

proc constrain {} {
    set ::clock_tree_built 1
    uplevel #0 [list source $::env(FLOW_SDC)]
    set_propagated_clock [all_clocks]

    # No sign-off mode times a path from scan_en, which is a constant in both
    set_false_path -from [get_ports scan_en]
}

# Worst path of every timed endpoint, as {endpoint {slack startpoint}}
proc endpoint_slacks {delay} {
    set slacks [dict create]
    foreach path [find_timing_paths -path_delay $delay -group_path_count 1000000 -endpoint_path_count 1] {
        set name  [get_full_name [get_property $path endpoint]]
        set slack [get_property $path slack]
        if {![dict exists $slacks $name] || $slack < [lindex [dict get $slacks $name] 0]} {
            dict set slacks $name [list $slack [get_full_name [get_property $path startpoint]]]
        }
    }
    return $slacks
}

# ----------------------------------------------------------------------
# Setup at SS, in a session of its own
# ----------------------------------------------------------------------

# setup_at_ss runs this file again with ECO_SETUP_REPORT set. The port
# budgets take the register nearest the mean clock arrival, and a session
# of both corners would pick one register for both, so SS is timed in a
# session of its own as sign-off times it.
if {[info exists ::env(ECO_SETUP_REPORT)]} {
    suppress_message STA 1212
    set corner SS
    source flow/corner_libs.tcl
    read_db   $::env(ECO_SETUP_DB)
    read_spef $::env(ECO_SETUP_SPEF)
    constrain

    set slacks [endpoint_slacks max]
    set channel [open $::env(ECO_SETUP_REPORT) w]
    dict for {name slack} $slacks {
        puts $channel [list $name {*}$slack]
    }
    close $channel
    report_worst_slack -max -digits 2

    foreach name $::env(ECO_SETUP_ENDPOINTS) {
        if {[dict exists $slacks $name] && [lindex [dict get $slacks $name] 0] < $setup_margin} {
            set pin [get_pins -quiet $name]
            if {$pin eq {}} {
                set pin [get_ports $name]
            }
            report_checks -path_delay max -to $pin -digits 2
        }
    }
    exit
}

# ----------------------------------------------------------------------
# Extracted design at FF
# ----------------------------------------------------------------------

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

# Setup at SS of every endpoint, on the database and parasitics that the
# last load_extracted wrote. The paths of the endpoints named are
# reported where they are below the setup margin.
proc setup_at_ss {label {endpoints {}}} {
    set report $::results/eco_hold_setup_$label.txt
    file delete $report
    set ::env(ECO_SETUP_DB)        $::results/eco_check.odb
    set ::env(ECO_SETUP_SPEF)      $::spef
    set ::env(ECO_SETUP_REPORT)    $report
    set ::env(ECO_SETUP_ENDPOINTS) $endpoints
    exec openroad -exit -no_init -threads $::threads flow/eco_hold.tcl >@ stdout 2>@ stderr
    unset ::env(ECO_SETUP_REPORT)

    set slacks [dict create]
    set channel [open $report]
    foreach line [split [string trim [read $channel]] "\n"] {
        if {[catch {llength $line} fields] || $fields != 3 || ![string is double -strict [lindex $line 1]]} {
            error "eco_hold: unreadable line in $report: $line"
        }
        dict set slacks [lindex $line 0] [lrange $line 1 2]
    }
    close $channel
    if {[dict size $slacks] == 0} {
        error "eco_hold: no endpoint timed for setup at SS in $report"
    }

    set worst [lindex [lsort -real -index 1 [lmap {name slack} $slacks {list $name {*}$slack}]] 0]
    puts [format "ECO hold setup at SS, %s: %d endpoints timed, worst %+.2f ps from %s to %s" \
              $label [dict size $slacks] [lindex $worst 1] [lindex $worst 2] [lindex $worst 0]]
    return $slacks
}

# Endpoints behind the new and resized cells' outputs, and behind every
# load of the nets that feed them, whose drivers see a new load
proc endpoints_behind {cells} {
    set buffered {}
    set touched  {}
    foreach name $cells {
        foreach pin [get_pins -of_objects [get_cells $name]] {
            set net [get_nets -quiet -of_objects $pin]
            if {$net eq {}} {
                continue
            }
            set ends [lmap end [get_fanout -from $net -endpoints_only -flat] {get_full_name $end}]
            if {[get_property $pin direction] eq "output"} {
                lappend buffered {*}$ends
            }
            lappend touched {*}$ends
        }
    }
    list [lsort -unique $buffered] [lsort -unique $touched]
}

proc slack_text {slacks name} {
    if {![dict exists $slacks $name]} {
        return [format %9s -]
    }
    format %9.2f [lindex [dict get $slacks $name] 0]
}

load_extracted $spef {}
constrain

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
    set hold_before  [endpoint_slacks min]
    set setup_before [setup_at_ss start]

    remove_fillers
    set before       [net_shapes]
    set masters      [instance_masters]
    set cells_before [llength [$block getInsts]]

    set_dont_use $::env(DONT_USE_CELLS)
    repair_timing -hold -hold_margin $margin -verbose

    set changed_cells {}
    foreach inst [$block getInsts] {
        set name [$inst getName]
        if {![dict exists $masters $name] || [dict get $masters $name] ne [[$inst getMaster] getName]} {
            lappend changed_cells $name
        }
    }
    lassign [endpoints_behind $changed_cells] buffered touched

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
    set hold_after  [endpoint_slacks min]
    set setup_after [setup_at_ss repaired $buffered]

    # ------------------------------------------------------------------
    # Setup at SS behind the repair
    # ------------------------------------------------------------------

    # A repair is refused where it leaves an endpoint below the setup
    # margin at SS with less slack than before, and the build stops. Taking
    # the buffer out again would only leave the endpoint to fail hold at
    # sign-off. An endpoint that was below the margin already and lost no
    # slack is left to sign-off.
    set refused {}
    set untimed {}
    set timed   {}
    foreach name $touched {
        if {![dict exists $setup_after $name]} {
            lappend untimed $name
            continue
        }
        set after  [lindex [dict get $setup_after $name] 0]
        set before Inf
        if {[dict exists $setup_before $name]} {
            set before [lindex [dict get $setup_before $name] 0]
        }
        lappend timed [list $after $before $name]
        if {$after < $setup_margin && $after < $before} {
            lappend refused $name
        }
    }

    puts "ECO hold endpoints behind the new cells, slack in ps"
    puts [format "  %9s %9s %9s %9s  %s" "FF hold" "after" "SS setup" "after" "endpoint, setup path from"]
    foreach name $buffered {
        if {![dict exists $setup_after $name]} {
            error "eco_hold: $name has no setup path at SS, so its repair can't be judged"
        }
        puts [format "  %s %s %s %s  %s from %s%s" [slack_text $hold_before $name] \
                  [slack_text $hold_after $name] [slack_text $setup_before $name] \
                  [slack_text $setup_after $name] $name [lindex [dict get $setup_after $name] 1] \
                  [expr {$name in $refused ? "  refused" : ""}]]
    }
    if {$timed ne {}} {
        lassign [lindex [lsort -real -index 0 $timed] 0] after before name
        puts [format "ECO hold setup at SS: %d endpoints behind the changed nets, worst %+.2f ps (%+.2f ps before) at %s" \
                  [llength $touched] $after $before $name]
    }
    puts "ECO hold setup at SS: [llength $refused] endpoints below $setup_margin ps with less slack than before,\
          [llength $untimed] without a setup check"

    if {$refused ne {}} {
        foreach name [lrange $refused 0 19] {
            puts [format "  refused %s  %s ps before, %s ps after" $name \
                      [string trim [slack_text $setup_before $name]] [string trim [slack_text $setup_after $name]]]
        }
        error "eco_hold: hold repair refused, [llength $refused] of the [llength $touched] endpoints\
               behind it end below the setup margin of $setup_margin ps at SS"
    }
} else {
    puts "ECO hold setup at SS: no endpoint to repair, so none to time"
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
