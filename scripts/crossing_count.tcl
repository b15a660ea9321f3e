# ----------------------------------------------------------------------
# crossing_count.tcl    Flip-flops that capture from the other clock
# ----------------------------------------------------------------------

if {![info exists ::env(REPORT_DB)] || ![file readable $::env(REPORT_DB)]} {
    puts "CROSSING COUNT FAIL: no readable database in REPORT_DB"
    exit 1
}

set corner SS
source flow/corner_libs.tcl
read_db $::env(REPORT_DB)

# The functional mode as sign-off reads it, with scan_en held low, so a
# scan input is no path of its own and the chains add no crossing
set ::env(SIGNOFF_MODE) func
set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

set report [open $::env(REPORT_OUT) w]
proc out {line} {
    puts $line
    puts $::report $line
}

# RTL register name, without bit index and cell suffix
proc register_name {inst_name} {
    regsub {(\[[0-9]+\])*\$_.*$} $inst_name {} name
    return $name
}

# ----------------------------------------------------------------------
# Capturing flip-flops by direction
# ----------------------------------------------------------------------

set failures 0
set total 0
foreach {from to} {clk_core clk_fabric clk_fabric clk_core} {
    set sources [all_registers -clock $from -clock_pins]
    set sinks   [all_registers -clock $to -data_pins]
    set paths [find_timing_paths -from $sources -to $sinks -path_delay max \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]

    # Flip-flops only, by their D pins
    array unset flops
    array unset registers
    foreach path $paths {
        set pin [get_property $path endpoint]
        if {[get_property $pin lib_pin_name] in {SI SE}} {
            continue
        }
        set inst [get_cells -of_objects $pin]
        if {![regexp {^(fakeram|ICG)} [get_property $inst ref_name]]} {
            set name [get_full_name $inst]
            set flops($name) 1
            lappend registers([register_name $name]) $name
        }
    }

    out ""
    out [format "%s to %s: %d flip-flops" $from $to [array size flops]]
    out [format "  %-48s %5s" register flops]
    foreach name [lsort -dictionary [array names registers]] {
        out [format "  %-48s %5d" $name [llength [lsort -unique $registers($name)]]]
    }
    if {![array size flops]} {
        out "NONE: no flip-flop on $to captures from $from"
        incr failures
    }
    incr total [array size flops]
}

out ""
out "Flip-flops capturing from the other clock: $total"
close $report

if {$failures} {
    puts "CROSSING COUNT FAIL: $failures directions without a crossing"
    exit 1
}
puts "CROSSING COUNT DONE"
