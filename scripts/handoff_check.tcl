# ----------------------------------------------------------------------
# handoff_check.tcl    Hand-off views read back and compared
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init scripts/handoff_check.tcl
#   env CHECK_DIR     folder of the hand-off views
#   env CHECK_CORNER  SS or FF, one corner a session
#   env CHECK_MODE    func or shift; func also compares the Liberty views
#                     and writes the hold margins of the corner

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

# A margin file left by an earlier check goes before anything is read
set margin_file $dir/rkm_mover_[string tolower $corner]_hold_margins.txt
if {$mode eq "func"} {
    file delete $margin_file
}

set views [list rkm_mover.gds rkm_mover.lef rkm_mover.v rkm_mover.spef rkm_mover_$mode.sdc]
if {$mode eq "func"} {
    lappend views rkm_mover_[string tolower $corner].lib rkm_mover_[string tolower $corner]_early.lib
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
set kit_lefs [list $lefs/asap7_tech_1x_201209.lef]
foreach vt {R L SL} {
    lappend kit_lefs $lefs/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    lappend kit_lefs $lefs/$macro.lef
}
foreach lef $kit_lefs {
    read_lef $lef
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
# Liberty views against the netlist
# ----------------------------------------------------------------------

# Every arc must equal the netlist's own figure within 1 ps either way,
# since both come from the same timer on the same parasitics. Setup and
# hold differ only by Liberty's rounding. The output tables are timed on
# the SPEF at their own points by flow/handoff.tcl, so clock-to-output and
# the slew at the pin differ by the interpolation between two points too
# (0.8 ps at most in flow run 18). A driving cell (25 ps), a doubled output
# load (26 ps) or the model's output tables as written, without the wire
# to the pin (up to 8.0 ps early), fail. The late view is compared with
# the latest arrivals and slews at the outputs, the early view with the
# earliest, and both with the same setup and hold.
set tolerance 1.0

if {$mode eq "func"} {
    # Arcs of a view, keyed pin, related pin, timing type and table, and
    # the capacitance of each pin
    proc read_view {path arcs_name capacitance_name} {
        upvar $arcs_name arcs $capacitance_name pin_capacitance
        set channel [open $path]
        set pin ""
        set related ""
        set type ""
        set table ""
        set index {}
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
    }

    set late_file  $dir/rkm_mover_[string tolower $corner].lib
    set early_file $dir/rkm_mover_[string tolower $corner]_early.lib
    array set late_arcs {}
    array set early_arcs {}
    read_view $late_file late_arcs late_capacitance
    read_view $early_file early_arcs early_capacitance
    verdict liberty_read [expr {[array size late_arcs] > 0 && [array size early_arcs] > 0}] \
        "[array size late_arcs] arc tables in [file tail $late_file], [array size early_arcs] in [file tail $early_file]"

    # The views are timed without the SDC's derates, by write_timing_model
    # itself, so the netlist is timed without them here too
    unset_timing_derate

    proc ps {time} {
        return [sta::time_sta_ui $time]
    }

    # The value and its name kept in an array, if it is the smallest or
    # largest so far
    proc keep_extreme {array_name key value name min_max} {
        upvar $array_name extreme
        if {![info exists extreme($key)] || [tcl::mathfunc::$min_max $value [lindex $extreme($key) 0]] == $value} {
            set extreme($key) [list $value $name]
        }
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

    # Earliest or latest arrival at a pin over the given transitions
    proc pin_arrival {pin transitions min_max} {
        set vertex [lindex [[sta::get_pin_error pin $pin] vertices] 0]
        set arrival ""
        foreach rf $transitions {
            set paths [$vertex path_iterator $rf $min_max]
            while {[$paths has_next]} {
                set value [ps [[$paths next] arrival]]
                set arrival [expr {$arrival eq "" ? $value : [tcl::mathfunc::$min_max $arrival $value]}]
            }
            $paths finish
        }
        return $arrival
    }

    # Figures keyed max or min, then as the arcs
    array set figures {}

    # Inputs: setup is the worst of data delay less clock latency plus the
    # register's setup time, hold the worst of latency less delay plus hold,
    # over the registers that the port reaches. Both views hold them.
    # The hold paths also keep, for the chip context's hold margins, the
    # latency of each register and the arrival at the first pin past the
    # port on the data and the clock side, all with an ideal edge at the
    # ports as the views were timed.
    array set ideal_latency {}
    array set ideal_arrival {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        foreach {side check} {max setup min hold} {
            foreach rf {rise fall} {
                foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 -endpoint_path_count 1] {
                    set edge [$path_end target_clk_edge]
                    if {$edge eq "NULL"} {
                        continue
                    }
                    set start [ps [[[$path_end path] start_path] arrival]]
                    set delay [expr {[ps [$path_end data_arrival_time]] - $start}]
                    set latency [ps [$path_end target_clk_delay]]
                    if {$side eq "min"} {
                        set ideal_latency([get_full_name [$path_end pin]]) $latency
                        set data_sink [lindex [[$path_end path] pins] end-1]
                        set clock_sink [lindex [[$path_end target_clk_path] pins] end-1]
                        if {![info exists ideal_arrival([get_full_name $data_sink])]} {
                            set ideal_arrival([get_full_name $data_sink]) [expr {[pin_arrival $data_sink {rise fall} min] - $start}]
                        }
                        if {![info exists ideal_arrival([get_full_name $clock_sink])]} {
                            set ideal_arrival([get_full_name $clock_sink]) [pin_arrival $clock_sink rise max]
                        }
                    }
                    set margin [ps [$path_end margin]]
                    set value [expr {$side eq "max" ? $delay - $latency + $margin : $latency - $delay + $margin}]
                    set edge_name [expr {[$edge transition] eq "^" ? "rising" : "falling"}]
                    set key $name|[clock_port [get_name [$edge clock]]]|${check}_$edge_name|${rf}_constraint
                    if {![info exists figures(max|$key)] || $value > $figures(max|$key)} {
                        set figures(max|$key) $value
                        set figures(min|$key) $value
                    }
                }
            }
        }
    }

    # Outputs: latest and earliest arrival after each clock edge and the
    # slew at the pin, at the SDC's load, against the tables at that load
    # plus the pin's own, as a top reads them
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set vertex [lindex [[sta::get_port_pin_error port $port] vertices] 0]
        foreach rf {rise fall} {
            foreach min_max {max min} {
                set slew [ps [$vertex slew $rf $min_max]]
                set paths [$vertex path_iterator $rf $min_max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [\^v](max|min) (\S+) ([\^v]) } [$path tag] -> side clock mark] || $side ne $min_max} {
                        continue
                    }
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set value [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
                    set arc $min_max|$name|[clock_port $clock]|[expr {$edge eq "rise" ? "rising" : "falling"}]_edge
                    if {[info exists figures($arc|cell_$rf)]} {
                        set value [tcl::mathfunc::$min_max $value $figures($arc|cell_$rf)]
                    }
                    set figures($arc|cell_$rf) $value
                    set figures($arc|${rf}_transition) $slew
                }
                $paths finish
            }
        }
        set loads($name) [sta::capacitance_sta_ui [sta::port_ext_pin_cap $port max]]
    }

    # One view against the figures of its side. Every arc needs its figure
    # and every figure its arc. A difference is the view less the netlist,
    # so a negative one is early: an arrival, slew, setup or hold that the
    # view makes smaller than the netlist does.
    proc compare_view {view min_max arcs_name capacitance_name} {
        global corner tolerance figures loads
        upvar $arcs_name arcs $capacitance_name pin_capacitance
        set label "$corner $view"
        set compared 0
        set worst 0.0
        set worst_key ""
        foreach key [lsort [array names arcs]] {
            lassign [split $key |] pin related type table
            if {$type in {min_clock_tree_path max_clock_tree_path}} {
                continue
            }
            if {![info exists figures($min_max|$key)]} {
                verdict "$label $pin" 0 "$type $table from $related in the view, no path in the netlist"
                continue
            }
            set figure $figures($min_max|$key)
            if {[regexp {^cell_|_transition$} $table]} {
                if {![info exists pin_capacitance($pin)]} {
                    verdict "$label $pin" 0 "no capacitance in the view"
                    continue
                }
                set model [lookup $arcs($key) [expr {$loads($pin) + $pin_capacitance($pin)}]]
            } else {
                set model [lindex $arcs($key) 1 0]
            }
            set difference [expr {$model - $figure}]
            incr compared
            if {abs($difference) > $tolerance} {
                verdict "$label $pin" 0 [format "%s %s from %s: view %.2f ps, netlist %.2f ps" $type $table $related $model $figure]
            } else {
                puts [format "pass  %-22s %s %s from %s: view %.2f ps, netlist %.2f ps" "$label $pin" $type $table $related $model $figure]
            }
            if {abs($difference) > abs($worst)} {
                set worst $difference
                set worst_key $key
            }
            switch -glob $type/$table {
                setup_*        {set kind setup}
                hold_*         {set kind hold}
                */cell_*       {set kind clock_to_output}
                */*_transition {set kind output_slew}
                default        {set kind other}
            }
            incr kind_count($kind)
            keep_extreme earliest $kind $difference $key min
            keep_extreme latest $kind $difference $key max
        }
        foreach side_key [lsort [array names figures $min_max|*]] {
            set key [string range $side_key [string length $min_max|] end]
            if {![info exists arcs($key)]} {
                lassign [split $key |] pin related type table
                verdict "$label $pin" 0 "$type $table from $related timed in the netlist, no arc in the view"
            }
        }
        foreach kind {setup hold clock_to_output output_slew other} {
            if {[info exists kind_count($kind)]} {
                verdict "$label $kind" 1 [format "%d compared, earliest %+.3f ps (%s), latest %+.3f ps (%s)" \
                    $kind_count($kind) [lindex $earliest($kind) 0] [string map {| " "} [lindex $earliest($kind) 1]] \
                    [lindex $latest($kind) 0] [string map {| " "} [lindex $latest($kind) 1]]]
            }
        }
        verdict "$label arcs" [expr {$compared > 0}] [format "%d compared, largest difference %+.3f ps (%s), tolerance %.1f ps either way" \
            $compared $worst [string map {| " "} $worst_key] $tolerance]
    }

    # Clock ports: arrival at each first pin past the port with an ideal
    # edge, for the output margins
    array set clock_sink_ideal {}
    foreach clock [all_clocks] {
        set clock_name [get_name $clock]
        foreach pin [get_pins -of_objects [get_nets [clock_port $clock_name]]] {
            foreach rf {rise fall} {
                set clock_sink_ideal($clock_name|[get_full_name $pin]|$rf) [pin_arrival [get_full_name $pin] $rf min]
            }
        }
    }

    compare_view late max late_arcs late_capacitance
    compare_view early min early_arcs early_capacitance
}

set messages [logged [list read_sdc $drivers_sdc]]
verdict sdc_${mode}_drivers [expr {![llength $messages]}] "[llength $messages] messages [lrange $messages 0 2]"

# ----------------------------------------------------------------------
# Chip context
# ----------------------------------------------------------------------

# A chip reads the late view with read_liberty -max and the early one with
# -min. The block's ports are timed on the netlist under the resolved
# constraints, with their driving cells and loads, and again with the two
# views in its place in a session of their own, first without derates and
# then with the SDC's. At an output the views' hold slack may exceed the
# netlist's by no more than the arcs' tolerance and the output margin of
# its clock. At an input it may exceed it by no more than the input's hold
# margin. Both margins follow from the block's own timing below and are
# handed to the chip in the margin file, or the chip would pass a hold
# path that fails flat.
if {$mode eq "func"} {
    # Worst hold and setup slack of the paths from each input and to each
    # output, in this session and in the views' session
    set port_slacks {
        proc port_slacks {} {
            set slacks {}
            foreach {ports direction} [list [all_inputs -no_clocks] -from [all_outputs] -to] {
                foreach port $ports {
                    lappend slacks [get_full_name $port]
                    foreach side {min max} {
                        set path_end [lindex [find_timing_paths $direction $port -path_delay $side] 0]
                        lappend slacks [expr {$path_end eq "" ? "none" : [sta::time_sta_ui [$path_end slack]]}]
                    }
                }
            }
            return $slacks
        }
    }
    eval $port_slacks

    # The views' session, timed once as read and once with the hold
    # margins set on the instance's clock pins as the chip sets them
    set view_session {
        source flow/corner_libs.tcl
        puts "VIEW SESSION"
        foreach lef [concat $kit_lefs $dir/rkm_mover.lef] {
            read_lef $lef
        }
        read_liberty -max $late_file
        read_liberty -min $early_file
        read_verilog $wrapper_file
        link_design rkm_chip
        read_sdc $context_file
        foreach {name hold setup} [port_slacks] {
            puts [list SLACK $name $hold $setup]
        }
        foreach {pin hold setup} $pin_uncertainty {
            set_clock_uncertainty -hold $hold [get_pins u_mover/$pin]
            set_clock_uncertainty -setup $setup [get_pins u_mover/$pin]
        }
        read_sdc $output_margin_file
        foreach {name hold setup} [port_slacks] {
            puts [list MARGIN $name $hold $setup]
        }
    }

    # Clock arrival at a register's clock pin after the rising edge
    proc clock_arrival {pin min_max} {
        return [pin_arrival [get_pins $pin] rise $min_max]
    }

    # Wrapper of one block instance with the block's ports
    set buses {}
    foreach port [get_ports *] {
        set name [get_full_name $port]
        set bit ""
        regexp {^(.+)\[(\d+)\]$} $name -> name bit
        if {![info exists port_direction($name)]} {
            lappend buses $name
            set port_direction($name) [get_property $port direction]
            set bits($name) {}
        }
        if {$bit ne ""} {
            lappend bits($name) $bit
        }
    }
    set wrapper [list "module rkm_chip ([join $buses {, }]);"]
    foreach name $buses {
        set range ""
        if {[llength $bits($name)]} {
            set range " \[[tcl::mathfunc::max {*}$bits($name)]:[tcl::mathfunc::min {*}$bits($name)]\]"
        }
        lappend wrapper "  $port_direction($name)$range $name;"
    }
    lappend wrapper "  rkm_mover u_mover ([join [lmap name $buses {format .%s(%s) $name $name}] {, }]);" endmodule
    set wrapper_channel [file tempfile wrapper_file .v]
    puts $wrapper_channel [join $wrapper \n]
    close $wrapper_channel

    # The views lump each input's capacitance on the chip's driver, where
    # flat timing sees the driver shielded by the wire's resistance, so the
    # driver's delay into the lumped load is timed in a session of the views
    # with the driving cells alone
    set drive_session {
        source flow/corner_libs.tcl
        puts "DRIVE SESSION"
        foreach lef [concat $kit_lefs $dir/rkm_mover.lef] {
            read_lef $lef
        }
        read_liberty -max $late_file
        read_liberty -min $early_file
        read_verilog $wrapper_file
        link_design rkm_chip
        read_sdc $drivers_sdc
        create_clock -name drive -period 1000
        set_input_delay 0 -clock drive [all_inputs]
        sta::find_timing_paths -unconstrained -path_delay min

        # Arrival at the block's pin on each port's net, which the port's
        # own vertex does not carry past the input delay. A clock pin of the
        # views also starts unclocked paths at 0, so only the drive clock's
        # arrivals count.
        foreach port [all_inputs] {
            set pin [get_pins -of_objects [get_nets [get_full_name $port]]]
            set vertex [lindex [$pin vertices] 0]
            set delays {}
            foreach rf {rise fall} {
                set paths [$vertex path_iterator $rf min]
                set delay ""
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [\^v]min drive } [$path tag]]} {
                        continue
                    }
                    set value [sta::time_sta_ui [$path arrival]]
                    set delay [expr {$delay eq "" ? $value : min($delay, $value)}]
                }
                $paths finish
                lappend delays $delay
            }
            puts [list DRIVE [get_full_name $port] {*}$delays]
        }
    }
    set session_channel [file tempfile session_file .tcl]
    foreach name {corner dir kit_lefs late_file early_file wrapper_file drivers_sdc} {
        puts $session_channel [list set $name [set $name]]
    }
    puts $session_channel $drive_session
    close $session_channel
    set status [catch {exec openroad -exit -no_init -threads [thread_count] $session_file 2>@1} output]
    file delete $session_file
    set drive_output [lindex [regexp -inline {DRIVE SESSION\n(.*)$} $output] 1]
    set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $drive_output]
    if {$status} {
        lappend messages "stopped: [lrange [split $output \n] end-2 end]"
    }
    array set lumped_drive {}
    foreach line [split $drive_output \n] {
        if {[string match "DRIVE *" $line] && [llength $line] == 4 && [string is double -strict [lindex $line 2]] \
                && [string is double -strict [lindex $line 3]]} {
            set lumped_drive([lindex $line 1]|rise) [lindex $line 2]
            set lumped_drive([lindex $line 1]|fall) [lindex $line 3]
        }
    }
    set inputs_driven [llength [all_inputs -no_clocks]]
    set drive_missing {}
    foreach port [all_inputs -no_clocks] {
        if {![info exists lumped_drive([get_full_name $port]|rise)]} {
            lappend drive_missing [get_full_name $port]
        }
    }
    verdict "$corner lumped drive session" [expr {![llength $drive_missing] && ![llength $messages]}] \
        "[expr {$inputs_driven - [llength $drive_missing]}] of $inputs_driven inputs timed, missing: [lrange $drive_missing 0 4], [llength $messages] messages [lrange $messages 0 2]"

    # The reset inputs are timed against a maximum delay without clock
    # latency, which the views' setup arcs, holding the latency, cannot
    # give, so their setup is listed apart
    set unclocked {}
    foreach {- name} [regexp -all -inline {set_max_delay -ignore_clock_latency\\\n\s*-from \[get_ports \{([^\}]+)\}\]} $text] {
        lappend unclocked $name
    }
    set outputs [lmap port [all_outputs] {get_full_name $port}]

    # Derates and clock uncertainty of the SDC, for the hold margins
    set derates_found 1
    foreach side {early late} {
        if {![regexp -line "^set_timing_derate -$side (\\S+)\$" $text -> derate($side)]} {
            set derate($side) 1.0
            set derates_found 0
        }
    }
    verdict sdc_${mode}_derate_values $derates_found "early $derate(early), late $derate(late)"
    foreach {- side value clock} [regexp -all -inline -line {^set_clock_uncertainty -(setup|hold) (\S+) (\S+)$} $text] {
        set clock_uncertainty($clock|$side) $value
    }

    # The arcs were timed with an ideal edge at the ports. With the chip's
    # drivers the first pin past each port sees the driver's delay in flat
    # timing and in the views alike, so latency and delay are taken from
    # that pin on. What remains on the clock side is the edge term, the
    # delay that the driver's slow edge adds in the block's tree, which
    # flat timing sees and the arcs do not. The same term on the data side
    # only delays the data and is left out.
    set unmeasured {}
    foreach port [all_inputs -no_clocks] {
        set name [get_full_name $port]
        set path_end [lindex [find_timing_paths -from $port -path_delay min] 0]
        if {$path_end eq "" || [$path_end target_clk_edge] eq "NULL"} {
            continue
        }
        set endpoint [get_full_name [$path_end pin]]
        set data_sink [lindex [[$path_end path] pins] end-1]
        set clock_sink [lindex [[$path_end target_clk_path] pins] end-1]
        if {![info exists ideal_latency($endpoint)] || ![info exists ideal_arrival([get_full_name $data_sink])] \
                || ![info exists ideal_arrival([get_full_name $clock_sink])]} {
            lappend unmeasured $name
            continue
        }
        set start [ps [[[$path_end path] start_path] arrival]]
        set clock_driver [expr {[pin_arrival $clock_sink rise max] - $ideal_arrival([get_full_name $clock_sink])}]
        set data_driver [expr {[pin_arrival $data_sink {rise fall} min] - $start - $ideal_arrival([get_full_name $data_sink])}]
        set latency [expr {[ps [$path_end target_clk_delay]] - $clock_driver}]
        set delay [expr {[ps [$path_end data_arrival_time]] - $start - $data_driver}]
        set clock [get_name [[$path_end target_clk_edge] clock]]

        # Lumped term: the views' driver delay into the pin's capacitance
        # less flat timing's delay to the first pin past the port beyond its
        # ideal arrival, for each edge at the port
        set lumped 0.0
        foreach rf {rise fall} {
            if {![info exists lumped_drive($name|$rf)]} {
                continue
            }
            set flat_drive [expr {[pin_arrival $data_sink $rf min] - $start - $ideal_arrival([get_full_name $data_sink])}]
            set lumped [expr {max($lumped, $lumped_drive($name|$rf) - $flat_drive)}]
        }
        set inside($name) [list $clock $latency $delay $endpoint $lumped]
        keep_extreme edge_delay $clock [expr {$latency - $ideal_latency($endpoint)}] $name max
        keep_extreme lumped_most $clock $lumped $name max
    }

    # Margins go to the chip rounded up to 0.01 ps
    proc round_up {value} {
        return [expr {ceil($value * 100.0 - 1e-6) / 100.0}]
    }

    # The edge term of a clock is its largest over the inputs' registers
    foreach name [array names inside] {
        lassign $inside($name) clock latency delay - lumped
        set edge_term [lindex $edge_delay($clock) 0]
        set hold_margin($name|none) [round_up [expr {$edge_term + $lumped}]]
        set hold_margin($name|derated) [round_up [expr {$edge_term + $lumped + ($derate(late) - 1) * $latency + (1 - $derate(early)) * $delay}]]
        foreach state {none derated} {
            keep_extreme largest $clock|$state $hold_margin($name|$state) $name max
            keep_extreme largest all|$state $hold_margin($name|$state) $name max
        }
    }
    set margin_clocks [lsort [array names edge_delay]]
    set details [lmap clock $margin_clocks {format "%s edge %.3f ps (%s), lumped up to %.3f ps (%s), largest %.2f ps, %.2f ps derated (%s)" \
        $clock {*}$edge_delay($clock) {*}$lumped_most($clock) [lindex $largest($clock|none) 0] {*}$largest($clock|derated)}]
    verdict "$corner hold margins" [expr {[array size inside] && ![llength $unmeasured]}] \
        "[array size inside] inputs, [join $details {; }], inputs without the ideal timing of their path: [lrange $unmeasured 0 4]"

    # Output margins. The views lump a clock pin's capacitance on the chip's
    # driver too, which delays the launch of every output in the views.
    # Where the wire from the pin to the tree's root is long, that delay
    # exceeds flat timing's, so the outputs gain hold slack. The slower edge
    # in flat timing's tree works the other way and is left out.
    set clock_unmeasured {}
    foreach key [lsort [array names clock_sink_ideal]] {
        lassign [split $key |] clock pin rf
        set port [clock_port $clock]
        if {$clock_sink_ideal($key) eq "" || ![info exists lumped_drive($port|$rf)]} {
            lappend clock_unmeasured "$pin $rf"
            continue
        }
        set flat_drive [expr {[pin_arrival $pin $rf min] - $clock_sink_ideal($key)}]
        keep_extreme clock_lumped $clock [expr {max(0.0, $lumped_drive($port|$rf) - $flat_drive)}] "$pin $rf" max
    }
    foreach clock [array names clock_lumped] {
        set output_margin($clock) [round_up [lindex $clock_lumped($clock) 0]]
    }

    # Each output takes the margin of the clock that launches its worst
    # hold path
    set launch_missing {}
    foreach port [all_outputs] {
        set name [get_full_name $port]
        set path_end [lindex [find_timing_paths -to $port -path_delay min] 0]
        set clock ""
        if {$path_end ne ""} {
            set clock [get_name [get_property $path_end startpoint_clock]]
        }
        if {![info exists output_margin($clock)]} {
            lappend launch_missing $name
            continue
        }
        set output_launch($name) $clock
    }
    set details [lmap clock [lsort [array names clock_lumped]] {format "%s %.2f ps (%s)" $clock $output_margin($clock) [lindex $clock_lumped($clock) 1]}]
    verdict "$corner output margins" [expr {[array size output_margin] == [llength [all_clocks]] && ![llength $clock_unmeasured] && ![llength $launch_missing]}] \
        "[array size output_launch] outputs, [join $details {, }], clock pins without a lumped or ideal arrival: [lrange $clock_unmeasured 0 3], outputs without a launch clock: [lrange $launch_missing 0 4]"

    # One comparison, with or without the derates
    proc chip_context {label derated} {
        global corner text dir kit_lefs late_file early_file wrapper_file port_slacks view_session \
            unclocked outputs tolerance hold_margin margin_clocks largest clock_uncertainty output_margin output_launch
        set flat_slacks [port_slacks]
        set state [expr {$derated ? "derated" : "none"}]

        # The views have no register pins, so each port delay is written
        # against the clock at the port, with the clock arrival at its
        # reference pin added to an input delay and taken off an output
        # delay, the earliest for -min and the latest for -max as the timer
        # takes them
        set context_lines {}
        set unresolved {}
        foreach line [split $text \n] {
            if {[regexp {^current_design\M} $line] || (!$derated && [regexp {^set_timing_derate\M} $line])} {
                continue
            }
            if {[regexp {^(set_(input|output)_delay) (\S+) (.*) -reference_pin \[get_pins \{([^\}]+)\}\] (.*)$} $line -> command direction value options pin ports_part]} {
                set side [expr {[regexp {(^|\s)-min(\s|$)} $options] ? "min" : "max"}]
                if {![info exists reference($pin|$side)]} {
                    set reference($pin|$side) [clock_arrival $pin $side]
                }
                if {$reference($pin|$side) eq ""} {
                    lappend unresolved $pin
                    continue
                }
                set value [expr {$direction eq "input" ? $value + $reference($pin|$side) : $value - $reference($pin|$side)}]
                set line [format "%s %.4f %s %s" $command $value $options $ports_part]
            }
            lappend context_lines $line
        }
        set context_channel [file tempfile context_file .sdc]
        puts $context_channel [join $context_lines \n]
        close $context_channel

        # The output margins go on as a second minimum output delay, lower
        # by the margin of the output's launch clock, which the timer takes
        # as the worse of the two
        set margin_lines {}
        set unmatched_delays {}
        foreach line $context_lines {
            if {![regexp {^set_output_delay } $line] || ![regexp {(^|\s)-min(\s|$)} $line]} {
                continue
            }
            if {![regexp {^set_output_delay (\S+) (.*) \[get_ports \{([^\}]+)\}\]$} $line -> value options name] \
                    || ![info exists output_launch($name)]} {
                lappend unmatched_delays $line
                continue
            }
            if {![regexp {(^|\s)-add_delay(\s|$)} $options]} {
                append options " -add_delay"
            }
            lappend margin_lines [format "set_output_delay %.4f %s \[get_ports {%s}\]" \
                [expr {$value - $output_margin($output_launch($name))}] $options $name]
        }
        set margin_channel [file tempfile output_margin_file .sdc]
        puts $margin_channel [join $margin_lines \n]
        close $margin_channel

        # Each clock pin of the instance takes the clock's own uncertainty,
        # since a pin's replaces the clock's, with the hold margin added
        set pin_uncertainty {}
        foreach clock $margin_clocks {
            foreach side {setup hold} {
                set base($side) [expr {[info exists clock_uncertainty($clock|$side)] ? $clock_uncertainty($clock|$side) : 0.0}]
            }
            lappend pin_uncertainty [clock_port $clock] [expr {$base(hold) + [lindex $largest($clock|$state) 0]}] $base(setup)
        }

        set session_channel [file tempfile session_file .tcl]
        foreach name {corner dir kit_lefs late_file early_file wrapper_file context_file pin_uncertainty output_margin_file} {
            puts $session_channel [list set $name [set $name]]
        }
        puts $session_channel $port_slacks
        puts $session_channel $view_session
        close $session_channel

        # Long lines of a session's output can come back broken, so the
        # views' session writes one line a port
        set status [catch {exec openroad -exit -no_init -threads [thread_count] $session_file 2>@1} output]
        file delete $context_file $output_margin_file $session_file
        set view_output [lindex [regexp -inline {VIEW SESSION\n(.*)$} $output] 1]
        set messages [regexp -all -inline -line {^\[(?:WARNING|ERROR) [A-Z]+-\d+\].*$} $view_output]
        if {$status} {
            lappend messages "stopped: [lrange [split $output \n] end-2 end]"
        }
        foreach line [split $view_output \n] {
            if {[string match "SLACK *" $line]} {
                lassign $line - name hold setup
                set view_slack($name) [list $hold $setup]
            } elseif {[string match "MARGIN *" $line]} {
                lassign $line - name hold setup
                set margin_slack($name) [list $hold $setup]
            }
        }
        verdict "$label session" [expr {![llength $unresolved] && ![llength $unmatched_delays] && [array size view_slack] && [array size margin_slack] == [array size view_slack] && ![llength $messages]}] \
            "[llength $context_lines] constraint lines, reference pins without a clock: [lsort -unique $unresolved], [llength $margin_lines] output delays with the margins, unmatched: [lrange $unmatched_delays 0 1], [array size view_slack] ports timed, [array size margin_slack] with the margins, [llength $messages] messages [lrange $messages 0 2]"

        # A difference is the views' slack less the netlist's
        set above 0
        set applied 0
        set applied_above {}
        set applied_outputs 0
        set outputs_above {}
        set setup_moved {}
        foreach {name hold setup} $flat_slacks {
            if {![info exists view_slack($name)] || ![info exists margin_slack($name)]} {
                verdict "$label $name" 0 "port not timed in the views' session"
                continue
            }
            if {$name in $outputs} {
                set kind outputs
            } elseif {$name in $unclocked} {
                set kind "inputs under a maximum delay"
            } else {
                set kind inputs
            }
            foreach check {hold setup} flat [list $hold $setup] view $view_slack($name) with_margin $margin_slack($name) {
                if {$flat eq "none" && $view eq "none"} {
                    continue
                }
                if {$flat eq "none" || $view eq "none"} {
                    verdict "$label $name" 0 "$check slack in the netlist $flat, in the views $view"
                    continue
                }
                set difference [expr {$view - $flat}]
                set key $check|$kind
                incr count($key)
                keep_extreme lowest $key $difference $name min
                keep_extreme highest $key $difference $name max
                keep_extreme worst_flat $key $flat $name min
                keep_extreme worst_view $key $view $name min
                set detail [format "%s slack: views %.2f ps, netlist %.2f ps" $check $view $flat]
                if {$check eq "setup"} {
                    if {$with_margin eq "none" || abs($with_margin - $view) > 0.001} {
                        lappend setup_moved $name
                    }
                    puts [format "pass  %-22s %s" "$label $name" $detail]
                    continue
                }
                if {$kind eq "outputs"} {
                    set limit [expr {$tolerance + $output_margin($output_launch($name))}]
                    keep_extreme closest $key [expr {$limit - $difference}] "$name, [format "%+.2f ps, allowed %.2f ps" $difference $limit]" min
                    if {$with_margin eq "none" || $with_margin - $flat > $tolerance} {
                        lappend outputs_above "$name [format %.2f $with_margin] ps"
                    }
                    incr applied_outputs
                } elseif {[info exists hold_margin($name|$state)]} {
                    set limit $hold_margin($name|$state)
                    keep_extreme closest $key [expr {$limit - $difference}] "$name, [format "%+.2f ps, margin %.2f ps" $difference $limit]" min
                    if {$with_margin eq "none" || $with_margin > $flat} {
                        lappend applied_above "$name [format %.2f $with_margin] ps"
                    }
                    incr applied
                } else {
                    verdict "$label $name" 0 "$detail, no hold margin"
                    continue
                }
                if {$difference > $limit} {
                    verdict "$label $name" 0 [format "%s, more than %.2f ps above" $detail $limit]
                    incr above
                } else {
                    puts [format "pass  %-22s %s, %.2f ps allowed" "$label $name" $detail $limit]
                }
            }
        }
        set applied_margins [join [lmap clock $margin_clocks {format "%s %.2f ps" $clock [lindex $largest($clock|$state) 0]}] ", "]
        set applied_output_margins [join [lmap clock [lsort [array names output_margin]] {format "%s %.2f ps" $clock $output_margin($clock)}] ", "]
        verdict "$label margins applied" [expr {$applied && $applied_outputs && ![llength $applied_above] && ![llength $outputs_above] && ![llength $setup_moved]}] \
            "hold margins on the instance's clock pins ($applied_margins): [expr {$applied - [llength $applied_above]}] of $applied inputs at or below flat, above: [lrange $applied_above 0 2]; output margins ($applied_output_margins): [expr {$applied_outputs - [llength $outputs_above]}] of $applied_outputs outputs at most [format %.1f $tolerance] ps above flat, above: [lrange $outputs_above 0 2]; setup slack moved at [llength $setup_moved] ports [lrange $setup_moved 0 2]"
        foreach check {hold setup} {
            set details {}
            foreach kind {inputs outputs "inputs under a maximum delay"} {
                set key $check|$kind
                if {[info exists count($key)]} {
                    set detail [format "%d %s from %+.3f (%s) to %+.3f ps (%s), worst %.2f ps flat (%s), %.2f ps from the views (%s)" \
                        $count($key) $kind {*}$lowest($key) {*}$highest($key) {*}$worst_flat($key) {*}$worst_view($key)]
                    if {[info exists closest($key)]} {
                        append detail [format ", closest to its margin %s" [lindex $closest($key) 1]]
                    }
                    lappend details $detail
                }
            }
            set ok [expr {[info exists count($check|inputs)] && [info exists count($check|outputs)]}]
            if {$check eq "hold"} {
                set ok [expr {$ok && !$above}]
                set details [linsert $details 0 [format "%d ports above their margin (inputs) or %.1f ps and the output margin (outputs)" $above $tolerance]]
            }
            verdict "$label $check" $ok "views less netlist: [join $details {; }]"
        }
    }

    chip_context "$corner chip" 0

    set derates_channel [file tempfile derates_sdc .sdc]
    puts $derates_channel [join [lsearch -all -inline -regexp [split $text \n] {^set_timing_derate\M}] \n]
    close $derates_channel
    set messages [logged [list read_sdc $derates_sdc]]
    verdict sdc_${mode}_derates [expr {![llength $messages]}] "[llength $messages] messages [lrange $messages 0 2]"
    file delete $derates_sdc

    chip_context "$corner derated chip" 1
    file delete $wrapper_file

    # The margin file is written only for views that pass, so that a margin
    # file in the folder always belongs to checked views
    if {!$failures} {
        set lines [list \
            "# [file tail $margin_file]    Hold margins of the block's ports at $corner" \
            "#" \
            "# Hold slack at an input from the early view may exceed flat timing by" \
            "# its margin, in ps, with the SDC's driving cells. On the input's worst" \
            "# hold path, margin = edge + lumped + (late - 1) * latency" \
            "# + (1 - early) * delay, and edge + lumped without derates. The chip adds" \
            "# its clock's margin to the hold uncertainty of the instance's clock pin." \
            "# At an output, hold slack may exceed flat timing by the output margin of" \
            "# its launch clock, with or without derates, and the chip adds it to the" \
            "# hold requirement of the paths from that output." \
            "" \
            [format "%-12s %s" corner $corner] \
            [format "%-12s early %.4f, late %.4f" derates $derate(early) $derate(late)] \
            "" \
            [format "%-12s %8s %8s %16s %8s" clock edge margin margin_derated output]]
        foreach clock $margin_clocks {
            lappend lines [format "%-12s %8.2f %8.2f %16.2f %8.2f" $clock [round_up [lindex $edge_delay($clock) 0]] \
                [lindex $largest($clock|none) 0] [lindex $largest($clock|derated) 0] $output_margin($clock)]
        }
        lappend lines [format "%-12s %8s %8.2f %16.2f" all "" [lindex $largest(all|none) 0] [lindex $largest(all|derated) 0]] ""
        lappend lines [format "%-24s %-12s %8s %8s %8s %8s %16s  %s" port clock latency delay lumped margin margin_derated endpoint]
        foreach name [lsort -dictionary [array names inside]] {
            lassign $inside($name) clock latency delay endpoint lumped
            lappend lines [format "%-24s %-12s %8.2f %8.2f %8.2f %8.2f %16.2f  %s" $name $clock $latency $delay $lumped \
                $hold_margin($name|none) $hold_margin($name|derated) $endpoint]
        }
        set channel [open $margin_file w]
        puts $channel [join $lines \n]
        close $channel
        puts [format "HOLD MARGINS %s: largest %.2f ps, %.2f ps derated, outputs %s" [file tail $margin_file] \
            [lindex $largest(all|none) 0] [lindex $largest(all|derated) 0] \
            [join [lmap clock [lsort [array names output_margin]] {format "%s %.2f ps" $clock $output_margin($clock)}] ", "]]
    }
}

file delete $log_file $body_sdc $drivers_sdc
finish
