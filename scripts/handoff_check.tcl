# ----------------------------------------------------------------------
# handoff_check.tcl    Hand-off views read back and compared
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init scripts/handoff_check.tcl
#   env CHECK_DIR     folder of the hand-off views
#   env CHECK_CORNER  SS or FF, one corner a session
#   env CHECK_MODE    func or shift; func also compares the Liberty view

source scripts/verdict.tcl

proc finish {} {
    global failures
    if {$failures} {
        puts "HANDOFF CHECK FAIL: $failures items failed"
        exit 1
    }
    puts "HANDOFF CHECK PASS"
    exit 0
}

foreach name {CHECK_DIR CHECK_CORNER CHECK_MODE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        verdict inputs 0 "$name not given"
        finish
    }
}
set dir    $::env(CHECK_DIR)
set corner $::env(CHECK_CORNER)
set mode   $::env(CHECK_MODE)
set views [list rkm_mover.gds rkm_mover.lef rkm_mover.v rkm_mover.spef rkm_mover_$mode.sdc]
if {$mode eq "func"} {
    lappend views rkm_mover_[string tolower $corner].lib
}
set missing {}
foreach view $views {
    if {![file exists $dir/$view]} {
        lappend missing $view
    }
}
verdict views [expr {![llength $missing]}] "$corner $mode, missing: [join $missing]"
if {[llength $missing]} {
    finish
}

# Runs a script with its messages also written to a log; returns the
# warnings and errors, or the error that stopped it
close [file tempfile log_file .log]
proc logged {script} {
    global log_file
    set status [catch {tee -file $log_file $script} message]
    set channel [open $log_file]
    set found [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} [read $channel]]
    close $channel
    if {$status} {
        lappend found "stopped: $message"
    }
    return $found
}

# ----------------------------------------------------------------------
# Libraries and netlist
# ----------------------------------------------------------------------

source flow/corner_libs.tcl

set lefs build/kit/asap7/lef
read_lef $lefs/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
    read_lef $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_lef $lefs/$macro.lef
}

set messages [logged [list read_verilog $dir/rkm_mover.v]]
lappend messages {*}[logged {link_design rkm_mover}]
set linked [expr {[info commands ord::get_db_block] ne "" && ![catch {ord::get_db_block} block] && $block ne "NULL"}]
set unresolved {}
if {$linked} {
    foreach inst [$block getInsts] {
        set masters([[$inst getMaster] getName]) 1
    }
    foreach master [array names masters] {
        if {[get_lib_cells -quiet */$master] eq ""} {
            lappend unresolved $master
        }
    }
}
verdict link [expr {$linked && ![llength $unresolved] && ![llength $messages]}] \
    "[expr {$linked ? [llength [$block getInsts]] : 0}] instances, cells without Liberty: [lrange $unresolved 0 4], [llength $messages] messages [lrange $messages 0 2]"
if {!$linked} {
    finish
}

set ports {}
foreach port [get_ports *] {
    lappend ports [get_full_name $port]
}
set ports [lsort $ports]

# ----------------------------------------------------------------------
# Abstract and layout
# ----------------------------------------------------------------------

set messages [logged [list read_lef $dir/rkm_mover.lef]]
set library [[ord::get_db] findLib [file rootname [file tail $dir/rkm_mover.lef]]]
set macros {}
set pins {}
if {$library ne "NULL"} {
    foreach master [$library getMasters] {
        lappend macros [$master getName]
        foreach terminal [$master getMTerms] {
            if {[$terminal getSigType] ni {POWER GROUND}} {
                lappend pins [$terminal getName]
            }
        }
    }
}
verdict lef_read [expr {[llength $macros] == 1 && ![llength $messages]}] "macros: $macros, [llength $messages] messages [lrange $messages 0 2]"

# The GDS holds the block over its macro and cell children, so its one top
# cell must carry the LEF macro's name
set top_cells ""
if {![info exists ::env(PYTHON_EXE)]} {
    set gds_error "PYTHON_EXE not set, no klayout module"
} else {
    set reader {
import sys
import klayout.db
layout = klayout.db.Layout()
layout.read(sys.argv[1])
print(" ".join(cell.name for cell in layout.top_cells()))
}
    if {[catch {exec $::env(PYTHON_EXE) -c $reader $dir/rkm_mover.gds 2>@1} top_cells]} {
        set gds_error $top_cells
        set top_cells ""
    } else {
        set gds_error ""
    }
}
verdict gds_top_cell [expr {$gds_error eq "" && [llength $top_cells] == 1 && $top_cells eq $macros}] \
    "GDS top cells: $top_cells, LEF macro: $macros $gds_error"

set lef_only {}
foreach pin $pins {
    if {$pin ni $ports} {
        lappend lef_only $pin
    }
}
set netlist_only {}
foreach port $ports {
    if {$port ni $pins} {
        lappend netlist_only $port
    }
}
verdict lef_pins [expr {[llength $pins] && ![llength $lef_only] && ![llength $netlist_only]}] \
    "[llength $pins] LEF pins, [llength $ports] netlist ports, LEF only: [lrange $lef_only 0 4], netlist only: [lrange $netlist_only 0 4]"

# ----------------------------------------------------------------------
# Parasitics
# ----------------------------------------------------------------------

# Clock tree dummy loads and unused inputs drive no net, so only a driver
# with a load counts against the annotation
set messages [logged [list read_spef $dir/rkm_mover.spef]]
lappend messages {*}[logged {report_parasitic_annotation -report_unannotated}]
set channel [open $log_file]
set report [read $channel]
close $channel
set counted [regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers\.\n(.*)$} $report -> unannotated listed partial partly_listed]
set loaded {}
if {$counted} {
    foreach driver [concat [split $listed \n] [split $partly_listed \n]] {
        set driver [string trim $driver]
        if {$driver eq ""} {
            continue
        }
        if {[string first / $driver] >= 0} {
            set term [$block findITerm $driver]
        } else {
            set term [$block findBTerm $driver]
        }
        if {$term eq "NULL"} {
            lappend loaded $driver
            continue
        }
        set net [$term getNet]
        if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
            lappend loaded $driver
        }
    }
}
verdict spef [expr {$counted && ![llength $loaded] && ![llength $messages]}] \
    "[expr {$counted ? "[expr {$unannotated + $partial}] drivers not or partly annotated, [llength $loaded] of them with loads [lrange $loaded 0 2]" : "no annotation report"}], [llength $messages] messages [lrange $messages 0 2]"

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# The driving cells are held back until the arcs are compared, since the
# Liberty view was written without them
set channel [open $dir/rkm_mover_$mode.sdc]
set text [read $channel]
close $channel
set body_channel [file tempfile body_sdc .sdc]
set drivers_channel [file tempfile drivers_sdc .sdc]
foreach line [split $text \n] {
    if {[string match set_driving_cell* $line]} {
        puts $drivers_channel $line
    } else {
        puts $body_channel $line
    }
}
close $body_channel
close $drivers_channel

set messages [logged [list read_sdc $body_sdc]]
verdict sdc_$mode [expr {![llength $messages] && [llength [all_clocks]] == 2}] \
    "[llength [all_clocks]] clocks, [llength $messages] messages [lrange $messages 0 2]"

# ----------------------------------------------------------------------
# Liberty view against the netlist
# ----------------------------------------------------------------------

# Every arc must equal the netlist's own figure within 1 ps either way,
# since both come from the same timer on the same parasitics. Setup and
# hold differ only by Liberty's rounding. The output tables are timed on
# the SPEF at their own points by flow/handoff.tcl, so clock-to-output and
# the slew at the pin differ by the interpolation between two points too
# (0.5 ps at most on release 1.0). A driving cell (25 ps), a doubled output
# load (26 ps) or the model's output tables as written, without the wire
# to the pin (up to 8.0 ps early), fail.
set tolerance 1.0

if {$mode eq "func"} {
    # Arcs of the view, keyed pin, related pin, timing type and table
    set lib_file $dir/rkm_mover_[string tolower $corner].lib
    set channel [open $lib_file]
    set pin ""
    set related ""
    set type ""
    set table ""
    set index {}
    array set arcs {}
    array set pin_capacitance {}
    foreach line [split [read $channel] \n] {
        if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*bus\(} $line]} {
            # The bus's own capacitance of 0 is not its last pin's
            set pin ""
        } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value] && $pin ne ""} {
            set pin_capacitance($pin) $value
        } elseif {[regexp {^\s*timing\(\)} $line]} {
            set related ""
            set type ""
        } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
        } elseif {[regexp {^\s*((?:rise|fall)_constraint|cell_(?:rise|fall)|(?:rise|fall)_transition)\(} $line -> table]} {
            set index {}
        } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
            set index [split [string map {" " ""} $values] ,]
        } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $table ne ""} {
            set arcs($pin|$related|$type|$table) [list $index [split [string map {" " ""} $values] ,]]
            set table ""
        }
    }
    close $channel
    verdict liberty_read [expr {[array size arcs] > 0}] "[array size arcs] arc tables in [file tail $lib_file]"

    # The view is timed without the SDC's derates, by write_timing_model
    # itself, so the netlist is timed without them here too
    unset_timing_derate

    proc ps {time} {
        return [sta::time_sta_ui $time]
    }

    proc clock_port {clock} {
        return [get_full_name [lindex [get_property [get_clocks $clock] sources] 0]]
    }

    # Linear in the load between the table's points, as the timer reads it
    proc lookup {table load} {
        lassign $table index values
        set last [expr {[llength $index] - 1}]
        set i 0
        while {$i < $last - 1 && $load > [lindex $index [expr {$i + 1}]]} {
            incr i
        }
        set x0 [lindex $index $i]
        set x1 [lindex $index [expr {$i + 1}]]
        set y0 [lindex $values $i]
        set y1 [lindex $values [expr {$i + 1}]]
        return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
    }

    array set figures {}

    # Inputs: setup is the worst of data delay less clock latency plus the
    # register's setup time, hold the worst of latency less delay plus hold,
    # over the registers that the port reaches
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach {side check} {max setup min hold} {
            foreach rf {rise fall} {
                foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                    set edge [$path_end target_clk_edge]
                    if {$edge eq "NULL"} {
                        continue
                    }
                    set delay [expr {[ps [$path_end data_arrival_time]] - [ps [[[$path_end path] start_path] arrival]]}]
                    set latency [ps [$path_end target_clk_delay]]
                    set margin [ps [$path_end margin]]
                    set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
                    set edge_name [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
                    set key $name|[clock_port [get_name [$edge clock]]]|${check}_$edge_name|${rf}_constraint
                    if {![info exists figures($key)] || $value > $figures($key)} {
                        set figures($key) $value
                    }
                }
            }
        }
    }

    # Outputs: latest arrival after each clock edge and the slew at the
    # pin, at the SDC's load, against the tables at that load plus the pin's
    # own, as a top reads them
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach rf {rise fall} {
            set slew [ps [$vertex slew $rf max]]
            set paths [$vertex path_iterator $rf max]
            while {[$paths has_next]} {
                set path [$paths next]
                if {![regexp {^\S+ \S+ [\^v]max (\S+) ([\^v]) } [$path tag] -> clock mark]} {
                    continue
                }
                set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                set value [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
                set arc $name|[clock_port $clock]|[expr {$edge eq "rise" ? "rising" : "falling"}]_edge
                if {![info exists figures($arc|cell_$rf)] || $value > $figures($arc|cell_$rf)} {
                    set figures($arc|cell_$rf) $value
                }
                set figures($arc|${rf}_transition) $slew
            }
            $paths finish
        }
        set loads($name) [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    }

    # Every arc needs its figure and every figure its arc. A difference is
    # the view less the netlist, so a negative one is early: an arrival,
    # slew, setup or hold that the view makes smaller than the netlist does.
    set compared 0
    set worst 0.0
    set worst_key ""
    array set earliest {}
    array set latest {}
    foreach key [lsort [array names arcs]] {
        lassign [split $key |] pin related type table
        if {$type in {min_clock_tree_path max_clock_tree_path}} {
            continue
        }
        if {![info exists figures($key)]} {
            verdict "$corner $pin" 0 "$type $table from $related in the view, no path in the netlist"
            continue
        }
        if {[regexp {^cell_|_transition$} $table]} {
            if {![info exists pin_capacitance($pin)]} {
                verdict "$corner $pin" 0 "no capacitance in the view"
                continue
            }
            set model [lookup $arcs($key) [expr {$loads($pin) + $pin_capacitance($pin)}]]
        } else {
            set model [lindex $arcs($key) 1 0]
        }
        set difference [expr {$model - $figures($key)}]
        incr compared
        if {abs($difference) > $tolerance} {
            verdict "$corner $pin" 0 [format "%s %s from %s: view %.2f ps, netlist %.2f ps" $type $table $related $model $figures($key)]
        } else {
            puts [format "pass  %-22s %s %s from %s: view %.2f ps, netlist %.2f ps" "$corner $pin" $type $table $related $model $figures($key)]
        }
        if {abs($difference) > abs($worst)} {
            set worst $difference
            set worst_key $key
        }
        switch -glob $type/$table {
            setup_*      {set kind setup}
            hold_*       {set kind hold}
            */cell_*     {set kind clock_to_output}
            */*_transition {set kind output_slew}
            default      {set kind other}
        }
        if {![info exists earliest($kind)]} {
            set earliest($kind) [list $difference $key]
            set latest($kind) [list $difference $key]
            set kind_count($kind) 0
        }
        incr kind_count($kind)
        if {$difference < [lindex $earliest($kind) 0]} {
            set earliest($kind) [list $difference $key]
        }
        if {$difference > [lindex $latest($kind) 0]} {
            set latest($kind) [list $difference $key]
        }
    }
    foreach key [lsort [array names figures]] {
        if {![info exists arcs($key)]} {
            lassign [split $key |] pin related type table
            verdict "$corner $pin" 0 "$type $table from $related timed in the netlist, no arc in the view"
        }
    }
    foreach kind {setup hold clock_to_output output_slew other} {
        if {[info exists kind_count($kind)]} {
            verdict "$corner $kind" 1 [format "%d compared, earliest %+.3f ps (%s), latest %+.3f ps (%s)" \
                $kind_count($kind) [lindex $earliest($kind) 0] [string map {| " "} [lindex $earliest($kind) 1]] \
                [lindex $latest($kind) 0] [string map {| " "} [lindex $latest($kind) 1]]]
        }
    }
    verdict "$corner arcs" [expr {$compared > 0}] [format "%d compared, largest difference %+.3f ps (%s), tolerance %.1f ps either way" \
        $compared $worst [string map {| " "} $worst_key] $tolerance]
}

set messages [logged [list read_sdc $drivers_sdc]]
verdict sdc_${mode}_drivers [expr {![llength $messages]}] "[llength $messages] messages [lrange $messages 0 2]"

file delete $log_file $body_sdc $drivers_sdc
finish
