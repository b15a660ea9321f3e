# ----------------------------------------------------------------------
# handoff.tcl    Abstract and timing views of the finished block
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init flow/handoff.tcl
#   env HANDOFF_DB      final database
#   env HANDOFF_SPEF    its extracted parasitics
#   env HANDOFF_CORNER  SS or FF, one corner a session
#   env HANDOFF_DIR     folder for the views, with rkm_mover_func.sdc in it

set corner $::env(HANDOFF_CORNER)
source flow/corner_libs.tcl

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The model is written from the resolved functional constraints without
# their driving cells, since write_timing_model counts the clock port's
# into every arc and set_drive 0 does not take a driving cell away
set resolved [open $::env(HANDOFF_DIR)/rkm_mover_func.sdc]
set model_sdc_channel [file tempfile model_sdc .sdc]
foreach line [split [read $resolved] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $model_sdc_channel $line
    }
}
close $resolved
close $model_sdc_channel
read_sdc $model_sdc
file delete $model_sdc

# The model's output tables add the top's load to the block's own net, so
# the SDC's 10 fF would be counted twice (26 ps on key_ready at SS)
set_load 0 [all_outputs]

set library rkm_mover_[string tolower $corner]
set lib_file $::env(HANDOFF_DIR)/$library.lib
write_timing_model -library_name $library $lib_file

# ----------------------------------------------------------------------
# Output arcs on the extracted wire
# ----------------------------------------------------------------------

# write_timing_model times each output with no load of the top and writes
# that arrival at the port for the pin's own capacitance, the block's wire.
# For a larger load it adds the output buffer's change of delay with the
# whole load lumped on the buffer's pin, and gives the buffer's slew for
# that lumped load. That leaves out the wire from the buffer to the port.
# The top's load, reached through the wire's resistance, adds up to 17 ps
# to the wire's own delay at SS with 10 fF and slows the slew at the port,
# while the lumped load overstates the buffer's own delay. With 10 fF the
# written arcs were up to 6.9 ps early at SS and 8.0 ps at FF, and their
# slews up to 48 and 54 ps fast (release 1.0).
# So each output is timed again on the SPEF with no load on the port and
# with each point of the model's tables but the first, which keeps their
# seven points, and the tables of the pin are written at its own
# capacitance plus those loads with the latest arrival and the slew at the
# port. A top adds the pin's capacitance to its own load, so it reads the
# tables between points that were timed, and no point lies below the pin's
# capacitance, where no top can load it.
#
# The model gives only the latest arrival, and where several registers
# reach an output the earliest comes up to 250 ps sooner at SS. The same
# timing therefore also writes an early view, rkm_mover_ss_early.lib beside
# rkm_mover_ss.lib, with the earliest arrival and the slew of the earliest
# paths in the output tables, which a top reads with read_liberty -min for
# hold. Both views keep the model's setup and hold arcs unchanged, since a
# top takes setup from the late view and hold from the early one, and the
# two must hold the same arcs to be paired.

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc ps {time} {
    return [sta::time_sta_ui $time]
}

# Linear between the table's points, as a top reads it
proc lookup {index values load} {
    set i 0
    while {$i < [llength $index] - 2 && $load > [lindex $index [expr {$i + 1}]]} {
        incr i
    }
    lassign [lrange $index $i [expr {$i + 1}]] x0 x1
    lassign [lrange $values $i [expr {$i + 1}]] y0 y1
    return [expr {$y0 + ($load - $x0) * ($y1 - $y0) / ($x1 - $x0)}]
}

# Tables of the outputs: lines of the index and the values, pin, related
# pin, timing type, table and index
set lib_lines [split [read_text $lib_file] \n]
set tables {}
array set own_cap {}
set pin ""
set direction ""
set related ""
set type ""
set table ""
set index {}
set number 0
foreach line $lib_lines {
    if {[regexp {^\s*pin\("([^"]+)"\)} $line -> pin]} {
        set direction ""
        set related ""
        set type ""
    } elseif {[regexp {^\s*bus\(} $line]} {
        set pin ""
    } elseif {[regexp {^\s*direction\s*:\s*(\w+)} $line -> value]} {
        set direction $value
    } elseif {[regexp {^\s*capacitance\s*:\s*([-0-9.eE]+)} $line -> value]} {
        if {$pin ne "" && ![info exists own_cap($pin)]} {
            set own_cap($pin) $value
        }
    } elseif {[regexp {^\s*related_pin\s*:\s*"([^"]+)"} $line -> related]} {
    } elseif {[regexp {^\s*timing_type\s*:\s*(\w+)} $line -> type]} {
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition)\(} $line -> table]} {
        set index {}
        set index_line ""
    } elseif {[regexp {^\s*index_1\("([^"]+)"\)} $line -> values]} {
        set index [split [string map {" " ""} $values] ,]
        set index_line $number
    } elseif {[regexp {^\s*values\("([^"]+)"\)} $line -> values] && $table ne ""} {
        if {$direction eq "output" && $pin ne ""} {
            if {$type ni {rising_edge falling_edge} || $index_line eq "" || ![info exists own_cap($pin)]} {
                puts stderr "handoff: output $pin has a $table table of type $type that cannot be timed again"
                exit 1
            }
            lappend tables [list $index_line $number $pin $related $type $table $index]
        }
        set table ""
    }
    incr number
}
if {![llength $tables]} {
    puts stderr "handoff: no output table in $lib_file"
    exit 1
}

# Each output is timed at its own tables' points, since the model takes
# them from the cell that drives the pin
array set pin_loads {}
foreach entry $tables {
    lassign $entry - - name - - - index
    set loads [concat 0 [lrange $index 1 end]]
    if {[info exists pin_loads($name)] && $pin_loads($name) ne $loads} {
        puts stderr "handoff: the output tables of $name in $lib_file have different points"
        exit 1
    }
    set pin_loads($name) $loads
}
set pins [lsort -unique [lmap entry $tables {lindex $entry 2}]]
set steps [llength $pin_loads([lindex $pins 0])]
foreach name $pins {
    if {[llength $pin_loads($name)] != $steps} {
        puts stderr "handoff: the output tables of $name in $lib_file have [llength $pin_loads($name)] points, not $steps"
        exit 1
    }
}
foreach port [all_outputs] {
    set port_of([get_full_name $port]) $port
}
foreach clock [all_clocks] {
    set clock_of_port([get_full_name [lindex [get_property $clock sources] 0]]) [get_name $clock]
}

# The model is timed without the derates, and so is the port
unset_timing_derate

# Latest and earliest arrival after each clock edge, and slew, at the
# port; keys max or min, pin, clock, edge, output transition and the
# number of the load point
array set arrival {}
array set slew {}
for {set step 0} {$step < $steps} {incr step} {
    foreach name $pins {
        set_load -pin_load [lindex $pin_loads($name) $step] $port_of($name)
    }
    # The timer reduces each net's parasitics with the loads of the moment
    # and keeps the reduction, so the SPEF is read again for the new load
    read_spef $::env(HANDOFF_SPEF)
    sta::worst_slack_cmd max
    sta::worst_slack_cmd min
    foreach name $pins {
        set vertex [lindex [[sta::get_port_pin_error port $port_of($name)] vertices] 0]
        foreach rf {rise fall} {
            foreach min_max {max min} {
                set slew($min_max|$name|$rf|$step) [ps [$vertex slew $rf $min_max]]
                set paths [$vertex path_iterator $rf $min_max]
                while {[$paths has_next]} {
                    set path [$paths next]
                    if {![regexp {^\S+ \S+ [\^v](max|min) (\S+) ([\^v]) } [$path tag] -> side clock mark] || $side ne $min_max} {
                        continue
                    }
                    set edge [expr {$mark eq "^" ? "rise" : "fall"}]
                    set value [expr {[ps [$path arrival]] - [ps [[sta::find_clock $clock] time $edge]]}]
                    set key $min_max|$name|$clock|$edge|$rf|$step
                    if {[info exists arrival($key)]} {
                        set value [tcl::mathfunc::$min_max $value $arrival($key)]
                    }
                    set arrival($key) $value
                }
                $paths finish
            }
        }
    }
}

# One view: each table of an output anew, at the pin's capacitance plus
# each load, with the latest arrivals for max and the earliest for min
proc write_view {min_max library path} {
    global corner lib_lines tables pin_loads steps pins own_cap clock_of_port
    set lines $lib_lines
    lset lines 0 [regsub {^library \([^)]+\)} [lindex $lines 0] "library ($library)"]
    set unloaded_shift 0.0
    foreach entry $tables {
        lassign $entry index_line number name related type table index
        set rf [expr {[string match *rise* $table] ? "rise" : "fall"}]
        if {[string match cell_* $table]} {
            if {![info exists clock_of_port($related)]} {
                puts stderr "handoff: $name $table is related to $related, which is no clock's port"
                exit 1
            }
            set edge [expr {$type eq "rising_edge" ? "rise" : "fall"}]
            upvar #0 arrival figures
            set key $min_max|$name|$clock_of_port($related)|$edge|$rf
        } else {
            upvar #0 slew figures
            set key $min_max|$name|$rf
        }
        set values {}
        for {set step 0} {$step < $steps} {incr step} {
            if {![info exists figures($key|$step)]} {
                puts stderr "handoff: no $min_max path to $name for its $table table from $related with [lindex $pin_loads($name) $step] fF on it"
                exit 1
            }
            lappend values $figures($key|$step)
        }
        set cap $own_cap($name)
        set line [lindex $lines $number]
        if {$min_max eq "max" && [string match cell_* $table]} {
            # The unloaded port is the model's own figure at the pin's capacitance
            set old [split [lindex [regexp -inline {values\("([^"]+)"\)} $line] 1] ,]
            set unloaded_shift [expr {max($unloaded_shift, abs([lindex $values 0] - [lookup $index $old $cap]))}]
        }
        set points [join [lmap load $pin_loads($name) {format %.5f [expr {$cap + $load}]}] ", "]
        lset lines $index_line [regsub {index_1\("[^"]+"\)} [lindex $lines $index_line] "index_1(\"$points\")"]
        lset lines $number [regsub {values\("[^"]+"\)} $line "values(\"[join [lmap value $values {format %.5f $value}] ,]\")"]
    }
    if {$unloaded_shift > 0.5} {
        puts stderr [format "handoff: the unloaded ports differ from the written model by up to %.2f ps" $unloaded_shift]
        exit 1
    }
    set channel [open $path w]
    puts -nonewline $channel [join $lines \n]
    close $channel
    set summary [format "HANDOFF LIB $corner %s: %d output tables of %d pins timed again at %d loads" \
        [file tail $path] [llength $tables] [llength $pins] $steps]
    if {$min_max eq "max"} {
        append summary [format ", unloaded ports within %.3f ps of the model" $unloaded_shift]
    }
    puts $summary
}

write_view max $library $lib_file
write_view min ${library}_early $::env(HANDOFF_DIR)/${library}_early.lib

# One abstract, written in the SS session
if {$corner ne "SS"} {
    exit 0
}

# ----------------------------------------------------------------------
# Abstract
# ----------------------------------------------------------------------

set lef $::env(HANDOFF_DIR)/rkm_mover.lef
write_abstract_lef -bloat_occupied_layers $lef

# The bloated obstructions cover the whole die on every layer. The chip
# must be free to place the monitor in the keep-out and wire it out of the
# south edge on M1 to M3, and to run its grid on M8 and M9, where the block
# has only its supply pins. So M1 to M3 are opened over the keep-out and
# the die margin below it, and M8 and M9 are dropped.
set block   [ord::get_db_block]
set dbu     [$block getDbUnitsPerMicron]
set die     [$block getDieArea]
set keepout [[lindex [$block getBlockages] 0] getBBox]

proc microns {value} {
    return [format %.3f [expr {double($value) / $::dbu}]]
}

set die_rect [list 0.000 0.000 [microns [$die xMax]] [microns [$die yMax]]]
lassign [list [microns [$keepout xMin]] [microns [$keepout xMax]] [microns [$keepout yMax]]] \
    keepout_x1 keepout_x2 keepout_y2
lassign $die_rect - - die_x2 die_y2
set open_rects {}
foreach rect [list \
        [list 0.000 0.000 $keepout_x1 $die_y2] \
        [list $keepout_x1 $keepout_y2 $die_x2 $die_y2] \
        [list $keepout_x2 0.000 $die_x2 $keepout_y2]] {
    lassign $rect x1 y1 x2 y2
    if {$x2 > $x1 && $y2 > $y1} {
        lappend open_rects $rect
    }
}

set channel [open $lef]
set lines [split [read $channel] \n]
close $channel

set edited {}
set layer ""
set in_obs 0
set cut 0
foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
        set in_obs 1
    } elseif {$in_obs && [regexp {^\s*END\s*$} $line]} {
        set in_obs 0
    } elseif {$in_obs && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
        if {$layer in {M8 M9}} {
            incr cut
            continue
        }
    } elseif {$in_obs && [regexp {^\s*RECT\s+(.*);} $line -> numbers]} {
        if {$layer in {M8 M9}} {
            continue
        }
        if {$layer in {M1 M2 M3}} {
            set rect [lmap value $numbers {format %.3f $value}]
            if {$rect ne $die_rect} {
                puts stderr "handoff: $layer obstruction $numbers is not the die"
                exit 1
            }
            foreach piece $open_rects {
                lappend edited "     RECT  $piece ;"
            }
            incr cut
            continue
        }
    }
    lappend edited $line
}
if {$cut != 5} {
    puts stderr "handoff: $cut of the obstructions on M1, M2, M3, M8 and M9 found in $lef"
    exit 1
}

set channel [open $lef w]
puts -nonewline $channel [join $edited \n]
close $channel
