# ----------------------------------------------------------------------
# report_clock.tcl    Clock arrival, skew and slew at one corner
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init flow/report_clock.tcl
#   env REPORT_DB      database with a built tree
#   env REPORT_SPEF    its parasitics (optional; placement estimate without)
#   env REPORT_CORNER  SS or FF
#   env REPORT_OUT     report file
#
# One corner a session, so that no figure mixes the corners' delays.

set corner $::env(REPORT_CORNER)
source flow/corner_libs.tcl

read_db $::env(REPORT_DB)
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
if {[info exists ::env(REPORT_SPEF)] && $::env(REPORT_SPEF) ne ""} {
    read_spef $::env(REPORT_SPEF)
} else {
    source build/kit/asap7/setRC.tcl
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
}
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_OUT) w]
proc out {line} {
    puts $line
    puts $::report $line
}

set block [ord::get_db_block]
set missing 0

# Rising arrival at a clock pin in ps, midway between early and late
proc arrival {pin clock} {
    # brings the arrivals up to date after edits
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times $clock]} {
        return ""
    }
    set value [lindex [dict values [dict get $times $clock]] 0]
    return [sta::time_sta_ui $value]
}

# Arrivals of the given clock at the given pins, skipping pins it misses
proc arrivals {pins clock} {
    set values {}
    foreach pin $pins {
        set value [arrival $pin $clock]
        if {$value ne ""} {
            lappend values $value
        }
    }
    return $values
}

proc spread {values} {
    set low  [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    set mean [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
    return [list $low $mean $high [expr {$high - $low}]]
}

# Clock pins of the registers that start or end the given port paths
proc register_clock_pins {pins} {
    set found {}
    foreach pin $pins {
        set cell [get_cells -quiet -of_objects $pin]
        if {$cell eq ""} {
            continue
        }
        foreach clock_pin [get_pins -of_objects $cell] {
            if {[info exists ::register_clock([get_full_name $clock_pin])]} {
                lappend found $clock_pin
            }
        }
    }
    return $found
}

# Start or end pins of the worst path through each endpoint
proc path_pins {direction objects} {
    set pins {}
    foreach path_end [find_timing_paths $direction $objects -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint] {
        lappend pins [get_property $path_end startpoint] [get_property $path_end endpoint]
    }
    return $pins
}

proc port_registers {ports} {
    set pins {}
    set inputs  [get_ports -quiet $ports -filter "direction == input"]
    set outputs [get_ports -quiet $ports -filter "direction == output"]
    if {[llength $inputs]} {
        lappend pins {*}[register_clock_pins [path_pins -from $inputs]]
    }
    if {[llength $outputs]} {
        lappend pins {*}[register_clock_pins [path_pins -to $outputs]]
    }
    return [lsort -unique $pins]
}

# Macros are left out, as in the port budgets' mean arrival
foreach pin [sta::all_registers -clock_pins] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
        set ::register_clock([get_full_name $pin]) $pin
    }
}

# ----------------------------------------------------------------------
# Insertion delay by clock
# ----------------------------------------------------------------------

out "Clock arrival at $corner, ps (min, mean, max, skew)"
foreach clock {clk_core clk_fabric} {
    set values [arrivals [dict values [array get ::register_clock]] $clock]
    if {![llength $values]} {
        out "MISSING $clock: no register has an arrival"
        incr missing
        continue
    }
    set ::register_mean($clock) [lindex [spread $values] 1]
    out [format "  %-12s registers %5d  %7.1f %7.1f %7.1f %7.1f" $clock [llength $values] {*}[spread $values]]
}

# ----------------------------------------------------------------------
# Port registers
# ----------------------------------------------------------------------

out ""
out "Skew and insertion at the port registers, ps (min, mean, max, skew)"
foreach {interface clock ports} {
    read_stream    clk_core   {rd_axis_*}
    program_stream clk_core   {pg_axis_*}
    key_port       clk_core   {key_*}
    purge_port     clk_core   {purge_*}
    ahb_lite       clk_fabric {ahb_*}
} {
    set values [arrivals [port_registers $ports] $clock]
    if {![llength $values]} {
        out "MISSING $interface: no port register found"
        incr missing
        continue
    }
    out [format "  %-15s %-10s registers %4d  %7.1f %7.1f %7.1f %7.1f" $interface $clock [llength $values] {*}[spread $values]]
}

# ----------------------------------------------------------------------
# Macro clock pins
# ----------------------------------------------------------------------

# Against the registers that drive each macro's inputs
out ""
out "Macro clock pins, ps: arrival, slew, lead over their input registers' mean"
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set clock_pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set macro_arrival [arrival $clock_pin clk_core]
    set inputs [get_pins -of_objects $cell -filter "direction == input && lib_pin_name != clk"]
    set values [arrivals [register_clock_pins [path_pins -to $inputs]] clk_core]
    if {$macro_arrival eq "" || ![llength $values]} {
        out "MISSING [get_full_name $cell]: no clock arrival or no input register"
        incr missing
        continue
    }
    set slew [get_property $clock_pin slew_max]
    lassign [spread $values] low mean high
    out [format "  %-44s %7.1f %6.1f %+7.1f  (registers %4d, %6.1f to %6.1f)" \
        [get_full_name $cell] $macro_arrival $slew [expr {$mean - $macro_arrival}] [llength $values] $low $high]
}

# ----------------------------------------------------------------------
# Clock tree slew
# ----------------------------------------------------------------------

out ""
set worst_slew 0.0
set worst_pin  ""
foreach pin [get_pins -hierarchical *] {
    if {![sta::is_clock $pin]} {
        continue
    }
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $worst_slew} {
        set worst_slew $slew
        set worst_pin  [get_full_name $pin]
    }
}
out [format "Worst slew in the clock network at %s: %.1f ps at %s" $corner $worst_slew $worst_pin]

# ----------------------------------------------------------------------
# Hold buffers
# ----------------------------------------------------------------------

set hold_buffers 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr hold_buffers
    }
}
out "Hold buffers: $hold_buffers"

close $report
if {$missing} {
    puts "REPORT CLOCK FAIL: $missing sections without data"
    exit 1
}
puts "REPORT CLOCK DONE"
