# ----------------------------------------------------------------------
# handoff.tcl    Abstract and timing view of the finished block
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

write_timing_model -library_name rkm_mover_[string tolower $corner] $::env(HANDOFF_DIR)/rkm_mover_[string tolower $corner].lib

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
