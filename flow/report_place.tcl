# ----------------------------------------------------------------------
# report_place.tcl    Placed timing at the slow corner
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init flow/report_place.tcl
#   env REPORT_DB   placed database
#   env REPORT_SDC  functional constraints
#   env REPORT_OUT  report file; a summary is also printed
#
# Clocks are ideal (no tree yet), scan flip-flops and clock gates are in
# the netlist, and the SDC brings the derates and uncertainty.

set corner SS
source flow/corner_libs.tcl

read_db $::env(REPORT_DB)
read_sdc $::env(REPORT_SDC)
source build/kit/asap7/setRC.tcl
estimate_parasitics -placement

set block [ord::get_db_block]
set report [open $::env(REPORT_OUT) w]

proc out {line} {
    upvar #0 report report
    puts $line
    puts $report $line
}

# ----------------------------------------------------------------------
# Slack by clock
# ----------------------------------------------------------------------

out "Setup at SS 0.63 V 100 C, ideal clocks, placement parasitics"
out ""
out [format "%-12s %10s %12s %10s" clock "WNS (ps)" "TNS (ps)" failing]
foreach clock {clk_core clk_fabric} {
    set paths [find_timing_paths -path_group $clock -sort_by_slack -group_path_count 100000 -endpoint_path_count 1]
    set worst 0.0
    set total 0.0
    set failing 0
    foreach path $paths {
        set slack [get_property $path slack]
        set worst [expr {min($worst, $slack)}]
        if {$slack < 0} {
            set total [expr {$total + $slack}]
            incr failing
        }
    }
    out [format "%-12s %10.1f %12.1f %10d" $clock $worst $total $failing]
}

# ----------------------------------------------------------------------
# Structure of the worst paths
# ----------------------------------------------------------------------

# The unit is the first level of the hierarchy in the flat name. Only
# registers keep it; the gates between them are named by synthesis.
proc unit_of {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set name [get_full_name $pin]
    regsub -all {\\} $name {} name
    if {[regexp {^(u_[A-Za-z0-9_]+)\.} $name -> unit]} {
        return $unit
    }
    return top
}

proc path_table {title paths} {
    out ""
    out $title
    out ""
    out [format "%8s %6s  %-12s %-12s %s" slack levels from to "startpoint -> endpoint"]
    foreach path $paths {
        set levels 0
        foreach point [get_property $path points] {
            set pin [get_property $point pin]
            if {![get_property $pin is_port] && [get_property $pin direction] eq "output"} {
                incr levels
            }
        }
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        out [format "%8.1f %6d  %-12s %-12s %s -> %s" [get_property $path slack] $levels \
            [unit_of $start] [unit_of $end] [get_full_name $start] [get_full_name $end]]
    }
}

# Levels count every cell output on the path, the launching flop included
path_table "Worst endpoints of clk_core, ports included" \
    [find_timing_paths -path_group clk_core -sort_by_slack -group_path_count 25 -endpoint_path_count 1]
path_table "Worst register-to-register endpoints of clk_core" \
    [find_timing_paths -from [all_registers] -to [all_registers] -path_group clk_core -sort_by_slack -group_path_count 25 -endpoint_path_count 1]
path_table "Worst endpoints of clk_fabric" \
    [find_timing_paths -path_group clk_fabric -sort_by_slack -group_path_count 10 -endpoint_path_count 1]

# ----------------------------------------------------------------------
# Sizes
# ----------------------------------------------------------------------

set instances 0
set slvt 0
set physical 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        continue
    }
    incr instances
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt
    }
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
        incr physical
    }
}
out ""
out [format "instances          %d cells and taps, %d macros" $instances [expr {[llength [$block getInsts]] - $instances}]]
out [format "SLVT share         %.1f%% of cells and taps (%d), %.1f%% of logic cells" \
    [expr {100.0 * $slvt / $instances}] $slvt [expr {100.0 * $slvt / ($instances - $physical)}]]

close $report

# Worst paths in full
sta::redirect_file_append_begin $::env(REPORT_OUT)
foreach clock {clk_core clk_fabric} {
    report_checks -path_group $clock -group_path_count 5 -fields {fanout slew cap} -digits 1
}
sta::redirect_file_end
