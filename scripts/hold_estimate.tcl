# ----------------------------------------------------------------------
# hold_estimate.tcl    Hold slack of every endpoint in one session
# ----------------------------------------------------------------------

proc fail {message} {
    puts "HOLD ESTIMATE FAIL: $message"
    exit 1
}

foreach name {HOLD_SESSION HOLD_DB HOLD_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set session $::env(HOLD_SESSION)
set database $::env(HOLD_DB)
set dir $::env(HOLD_DIR)

set sessions {estimate_ff estimate_both estimate_flow extracted_free extracted_func extracted_shift}
if {$session ni $sessions} {
    fail "unknown session $session, not one of $sessions"
}
if {![file readable $database]} {
    fail "no readable database $database"
}
set extracted [string match extracted_* $session]
if {$extracted} {
    if {![info exists ::env(HOLD_SPEF)] || ![file readable $::env(HOLD_SPEF)]} {
        fail "no readable SPEF for $session in HOLD_SPEF"
    }
}
if {$session eq "estimate_flow"} {
    if {![info exists ::env(HOLD_SDC)] || ![file readable $::env(HOLD_SDC)]} {
        fail "no readable flow SDC for $session in HOLD_SDC"
    }
}
file mkdir $dir

# ----------------------------------------------------------------------
# Libraries
# ----------------------------------------------------------------------

# Two corners are loaded as the flow's read_liberty.tcl loads them, with
# the macros' single view in both
if {$session in {estimate_both estimate_flow}} {
    define_corners slow fast
    set libs build/kit/asap7/lib/NLDM
    foreach {scene corner} {slow SS fast FF} {
        foreach vt {LVT SLVT} {
            foreach family {AO INVBUF OA SIMPLE SEQ} {
                foreach lib [glob $libs/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*] {
                    read_liberty -corner $scene $lib
                }
            }
        }
        foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
            read_liberty -corner $scene $libs/$macro.lib
        }
    }
} else {
    set corner FF
    source flow/corner_libs.tcl
}

# ----------------------------------------------------------------------
# Design, parasitics and constraints
# ----------------------------------------------------------------------

# The session of the flow's view also classes the endpoints. The report of
# make hold-report reads its database and defines the classes, so that the
# endpoints here are classed by the same rules.
if {$session eq "extracted_free"} {
    set ::env(REPORT_DB)  $database
    set ::env(REPORT_OUT) $dir/hold_buffers.rpt
    source flow/report_hold_buffers.tcl
} else {
    read_db $database
}

# The estimator gives the clock wires their RC only on propagated clocks,
# so the clocks are propagated before the wires are estimated, as they are
# when flow/cts_repair.tcl repairs. The SDC is then read again with the
# tree built, as flow/clock_join.tcl sources it, so that the port budgets
# count from the register nearest the mean arrival on this estimate.
if {$extracted} {
    read_spef $::env(HOLD_SPEF)
    set ::clock_tree_built 1
    switch $session {
        extracted_free {
            read_sdc flow/constraints/func.sdc
            set_false_path -from [get_ports scan_en]
        }
        extracted_func {
            set ::env(SIGNOFF_MODE) func
            read_sdc flow/constraints/func.sdc
        }
        extracted_shift {
            set ::env(SIGNOFF_MODE) shift
            read_sdc flow/constraints/shift.sdc
        }
    }
} elseif {$session eq "estimate_flow"} {
    # The repair's SDC keeps the scan links out of hold repair at global
    # routing. The tree step repaired them without that exception, so it
    # is left out here.
    set channel [open $::env(HOLD_SDC)]
    set commands {}
    set command ""
    foreach line [split [read $channel] "\n"] {
        append command $line "\n"
        if {[string index $line end] eq "\\"} {
            continue
        }
        set pins [regexp -all -inline {get_pins \{([^\}]*)\}} $command]
        set inputs [lmap {match pin} $pins {string match */SI $pin}]
        if {![regexp {^set_false_path -hold\\\s+-to } $command] || ![llength $inputs] || 0 in $inputs} {
            append commands $command
        }
        set command ""
    }
    close $channel
    set channel [open $::env(HOLD_DIR)/flow_view.sdc w]
    puts -nonewline $channel $commands
    close $channel
    read_sdc $::env(HOLD_DIR)/flow_view.sdc
    set_propagated_clock [all_clocks]
    source build/kit/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
} else {
    read_sdc flow/constraints/func.sdc
    source build/kit/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    set_propagated_clock [all_clocks]
    estimate_parasitics -placement
    set ::clock_tree_built 1
    read_sdc flow/constraints/func.sdc
    set_false_path -from [get_ports scan_en]
}
set_propagated_clock [all_clocks]

# Reference registers of the port budgets, this session's and the flow's,
# since the port paths' slack moves with the register's clock arrival
set references {}
foreach label [lsort [array names ::clock_arrival::chosen]] {
    lappend references [list session {*}[split $label ,]]
}
if {[info exists ::env(HOLD_SDC)] && [file readable $::env(HOLD_SDC)]} {
    set channel [open $::env(HOLD_SDC)]
    set text [read $channel]
    close $channel
    set pattern {-clock \[get_clocks \{(\S+)\}\] -min -add_delay -reference_pin \[get_pins \{([^\}]+)\}\]}
    foreach {match clock pin} [regexp -all -inline -- $pattern $text] {
        lappend references [list flow $clock $pin]
    }
}
set references [lsort -unique $references]

sta::worst_slack_cmd max
if {[info commands ::clock_arrival::measure] ne ""} {
    foreach clock {clk_core clk_fabric} {
        dict for {corner time} [lindex [::clock_arrival::measure $clock] 2] {
            puts [format "hold_estimate: %s registers' mean, %s arrival %.2f ps" $clock $corner [sta::time_sta_ui $time]]
        }
    }
}
foreach reference $references {
    lassign $reference owner clock pin
    set times {}
    if {[info commands ::clock_arrival::at_vertex] ne ""} {
        set times [::clock_arrival::at_vertex [lindex [[get_pins $pin] vertices] 0] rise 1]
    }
    if {![dict exists $times $clock]} {
        puts "hold_estimate: $owner $clock budgets from $pin"
        continue
    }
    foreach {corner time} [dict get $times $clock] {
        puts [format "hold_estimate: %s %s budgets from %s, %s arrival %.2f ps" $owner $clock $pin $corner [sta::time_sta_ui $time]]
    }
}

# ----------------------------------------------------------------------
# Hold slack by endpoint
# ----------------------------------------------------------------------

# The worst hold path of each endpoint. The path objects are read out at
# once, since a later timing update frees them.
proc endpoint_slacks {} {
    set found {}
    set paths [find_timing_paths -path_delay min -group_path_count 10000000 -endpoint_path_count 1]
    foreach path $paths {
        set end   [get_property $path endpoint]
        set start [get_property $path startpoint]
        lappend found [list [get_full_name $end] [get_property $path slack] [get_full_name $start]]
    }
    return $found
}

proc write_slacks {file slacks} {
    set channel [open $file w]
    foreach entry $slacks {
        puts $channel [join $entry \t]
    }
    close $channel
}

set slacks [endpoint_slacks]
if {![llength $slacks]} {
    fail "$session: no endpoint with a hold check"
}
write_slacks $dir/$session.txt $slacks
puts [format "hold_estimate: %s, %d endpoints, worst %.2f ps" $session [llength $slacks] \
    [tcl::mathfunc::min {*}[lmap entry $slacks {lindex $entry 1}]]]

# ----------------------------------------------------------------------
# Estimate before the hold repair
# ----------------------------------------------------------------------

# The hold buffers are taken out again and the estimate repeated, which
# gives each endpoint's slack before the repair for the margin forecast.
# They are unlinked here by hand, because remove_buffers takes out every
# buffer of the design, the clock tree's too, whatever it is given.
if {$session in {estimate_both estimate_flow}} {
    set block [ord::get_db_block]
    set channel [open $dir/estimate_hold_buffers.txt w]
    foreach inst [$block getInsts] {
        if {[string match hold* [$inst getName]]} {
            puts $channel [$inst getName]
        }
    }
    close $channel

    set removed 0
    foreach inst [$block getInsts] {
        if {![string match hold* [$inst getName]]} {
            continue
        }
        set input  [$inst findITerm A]
        set output [$inst findITerm Y]
        set from [$input getNet]
        set to   [$output getNet]
        $input disconnect
        $output disconnect
        if {[llength [$to getBTerms]]} {
            if {[llength [$from getBTerms]]} {
                fail "[$inst getName] joins two ports"
            }
            set keep $to
            set drop $from
        } else {
            set keep $from
            set drop $to
        }
        foreach iterm [$drop getITerms] {
            $iterm disconnect
            $iterm connect $keep
        }
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $drop
        incr removed
    }
    set left [llength [get_cells -quiet hold*]]
    puts "hold_estimate: $removed hold buffers removed, $left left"
    if {$left || !$removed} {
        fail "hold buffers not removed: $removed removed, $left left"
    }
    estimate_parasitics -placement
    set slacks [endpoint_slacks]
    write_slacks $dir/${session}_unrepaired.txt $slacks
    puts [format "hold_estimate: unrepaired, %d endpoints, worst %.2f ps" [llength $slacks] \
        [tcl::mathfunc::min {*}[lmap entry $slacks {lindex $entry 1}]]]
}

# ----------------------------------------------------------------------
# Endpoint classes
# ----------------------------------------------------------------------

if {$session ne "extracted_free"} {
    exit 0
}

# Kind of an endpoint pin, as the report names a chain's loads
proc endpoint_kind {iterm} {
    set inst [$iterm getInst]
    set pin  [[$iterm getMTerm] getName]
    if {[[$inst getMaster] isBlock]} {
        return macro
    }
    if {[string match ICG* [master_of $inst]]} {
        return gate
    }
    if {![is_register $inst]} {
        return ""
    }
    if {$pin eq "SI"} {
        return scan
    }
    if {[string match *_sync.stage_first* [$inst getName]]} {
        return sync
    }
    return data
}

# Endpoint pins by database object, with their kind
set endpoint_name {}
set endpoint_kind {}
set endpoint_net  {}
foreach entry $slacks {
    set name [lindex $entry 0]
    set pin  [get_pins -quiet $name]
    if {$pin eq ""} {
        set bterm [$block findBTerm $name]
        if {$bterm eq "NULL" || [$bterm getIoType] ne "OUTPUT"} {
            fail "endpoint $name is neither an instance pin nor an output port"
        }
        dict set endpoint_name b[$bterm getId] $name
        dict set endpoint_kind $name port
        dict set endpoint_net  $name [$bterm getNet]
    } else {
        set iterm [sta::sta_to_db_pin $pin]
        set kind  [endpoint_kind $iterm]
        if {$kind eq ""} {
            fail "endpoint $name is on [master_of [$iterm getInst]], no register, macro or clock gate"
        }
        dict set endpoint_name i[$iterm getId] $name
        dict set endpoint_kind $name $kind
        dict set endpoint_net  $name [$iterm getNet]
    }
}

# Endpoints in the fan-out of a chain, through logic as well as buffers,
# each with whether it is reached through buffers alone, and the chain's
# own buffers
proc chain_endpoints {root} {
    global endpoint_name
    set found {}
    set seen {}
    set members [list [$root getName]]
    set pending [list [list [[$root findITerm Y] getNet] 1]]
    while {[llength $pending]} {
        set pending [lassign $pending item]
        lassign $item net direct
        if {$net eq "NULL" || [dict exists $seen [$net getId]]} {
            continue
        }
        dict set seen [$net getId] 1
        foreach bterm [$net getBTerms] {
            set key b[$bterm getId]
            if {[$bterm getIoType] eq "OUTPUT" && [dict exists $endpoint_name $key]} {
                dict set found [dict get $endpoint_name $key] $direct
            }
        }
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst [$iterm getInst]
            if {[endpoint_kind $iterm] ne ""} {
                set key i[$iterm getId]
                if {[dict exists $endpoint_name $key]} {
                    set name [dict get $endpoint_name $key]
                    if {![dict exists $found $name] || $direct} {
                        dict set found $name $direct
                    }
                }
                continue
            }
            set through [expr {$direct && [is_repeater $inst]}]
            if {$direct && [is_hold $inst]} {
                lappend members [$inst getName]
            }
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} {
                    lappend pending [list [$output getNet] $through]
                }
            }
        }
    }
    return [list $found $members]
}

# Each chain's endpoints are classed by the chain's origin and their own
# kind, so a chain that reaches scan inputs and data pins gives scan and
# functional endpoints. An endpoint reached by several chains takes the
# first class in the report's order.
set order [dict keys $classes]
set endpoint_class {}
set endpoint_direct {}
set endpoint_buffers {}
set chain_count 0
foreach inst [$block getInsts] {
    if {![is_hold $inst]} {
        continue
    }
    set input [lindex [input_terms $inst] 0]
    set driver [[$input getNet] getFirstOutput]
    if {$driver ne "NULL" && [is_hold [$driver getInst]]} {
        continue
    }
    incr chain_count
    set chain_origin [origin [$input getNet]]
    lassign [chain_endpoints $inst] ends members
    dict for {name direct} $ends {
        dict lappend endpoint_buffers $name {*}$members
        set class [classify $chain_origin [list [dict get $endpoint_kind $name]]]
        if {$class eq ""} {
            fail "endpoint $name of the chain at [$inst getName] has no class"
        }
        if {![dict exists $endpoint_class $name] || [lsearch $order $class] < [lsearch $order [dict get $endpoint_class $name]]} {
            dict set endpoint_class $name $class
        }
        if {$direct || ![dict exists $endpoint_direct $name]} {
            dict set endpoint_direct $name $direct
        }
    }
}

# Every other endpoint by the driver behind its own net
set channel [open $dir/classes.txt w]
set counts {}
foreach entry $slacks {
    set name [lindex $entry 0]
    if {[dict exists $endpoint_class $name]} {
        set class    [dict get $endpoint_class $name]
        set repaired 1
        set direct   [dict get $endpoint_direct $name]
        set behind   [lsort -unique [dict get $endpoint_buffers $name]]
    } else {
        set class    [classify [origin [dict get $endpoint_net $name]] [list [dict get $endpoint_kind $name]]]
        set repaired 0
        set direct   0
        set behind   {}
    }
    if {$class eq ""} {
        fail "endpoint $name has no class"
    }
    puts $channel [join [list $name $class $repaired $direct [dict get $endpoint_kind $name] $behind] \t]
    dict incr counts "$class $repaired"
}
close $channel

puts "hold_estimate: $chain_count hold chains, [dict size $endpoint_class] endpoints behind them"
foreach class $order {
    foreach repaired {1 0} {
        if {[dict exists $counts "$class $repaired"]} {
            puts [format "hold_estimate: %-10s %-10s %6d" $class [expr {$repaired ? "repaired" : "other"}] [dict get $counts "$class $repaired"]]
        }
    }
}
