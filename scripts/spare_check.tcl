# ----------------------------------------------------------------------
# spare_check.tcl    Spare groups of the final database
# ----------------------------------------------------------------------

source scripts/verdict.tcl
source flow/spare_plan.tcl

proc stop {rule detail} {
    verdict $rule 0 $detail
    puts "SPARE CHECK FAIL"
    exit 1
}

# ----------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------

foreach name {CHECK_DB CHECK_PLACED_DB CHECK_SCAN_CHAINS} {
    if {![info exists ::env($name)] || ![file readable $::env($name)] || ![file isfile $::env($name)]} {
        stop inputs "$name not given, missing or unreadable"
    }
}
foreach name {CHECK_SPARE_SHARE CHECK_SPARE_DISTANCE} {
    if {![info exists ::env($name)]} {
        stop inputs "$name not given"
    }
}
set share_limits $::env(CHECK_SPARE_SHARE)
if {[llength $share_limits] != 2 || ![string is double -strict [lindex $share_limits 0]]
        || ![string is double -strict [lindex $share_limits 1]] || [lindex $share_limits 0] > [lindex $share_limits 1]} {
    stop inputs "CHECK_SPARE_SHARE must be the least and the most share in percent, not '$share_limits'"
}
lassign $share_limits least_share most_share
set distance_limits $::env(CHECK_SPARE_DISTANCE)
if {[llength $distance_limits] != 2 || ![string is double -strict [lindex $distance_limits 0]]
        || ![string is double -strict [lindex $distance_limits 1]]} {
    stop inputs "CHECK_SPARE_DISTANCE must be the largest distances in um from cells outside and inside the zones,\
                 not '$distance_limits'"
}

if {[catch {read_db $::env(CHECK_DB)} message]} {
    stop inputs "$::env(CHECK_DB) unreadable: $message"
}
set placed_db [odb::dbDatabase_create]
if {[catch {odb::read_db $placed_db $::env(CHECK_PLACED_DB)} message] || [$placed_db getChip] eq "NULL"} {
    stop inputs "$::env(CHECK_PLACED_DB) unreadable: $message"
}
set block        [ord::get_db_block]
set placed_block [[$placed_db getChip] getBlock]
set dbu          [$block getDbUnitsPerMicron]
if {[$placed_block getDbUnitsPerMicron] != $dbu} {
    stop inputs "the placed database has [$placed_block getDbUnitsPerMicron] units per um, the final one $dbu"
}
puts "note  [format %-22s inputs] final $::env(CHECK_DB), placed $::env(CHECK_PLACED_DB)"

proc um {value} {
    expr {double($value) / $::dbu}
}

proc master_area {master} {
    expr {double([$master getWidth]) * [$master getHeight] / $::dbu / $::dbu}
}

# ----------------------------------------------------------------------
# Groups against the plan
# ----------------------------------------------------------------------

# Spares of a block by group number, as {instance function} by name, with
# the faults found against the plan
proc read_groups {block} {
    set groups [dict create]
    set faults {}
    foreach inst [$block getInsts] {
        if {![is_spare $inst]} {
            continue
        }
        set name [$inst getName]
        if {![regexp "^${::spare_prefix}g(\\d+)_\[a-z0-9\]+_\\d+\$" $name -> digits]} {
            lappend faults "$name outside any group"
            continue
        }
        dict lappend groups [scan $digits %d] $inst
    }
    set found [dict create]
    dict for {index insts} $groups {
        set planned [dict create]
        foreach cell [spare_group_cells $index] {
            lassign $cell name master function
            dict set planned $name [list $master $function]
        }
        foreach inst $insts {
            set name [$inst getName]
            if {![dict exists $planned $name]} {
                lappend faults "$name outside the plan of its group"
                continue
            }
            lassign [dict get $planned $name] master function
            if {[[$inst getMaster] getName] ne $master} {
                lappend faults "$name is [[$inst getMaster] getName], planned $master"
            }
            dict set found $index $name [list $inst $function]
            dict unset planned $name
        }
        foreach name [dict keys $planned] {
            lappend faults "$name missing"
        }
    }
    return [list $found $faults]
}

lassign [read_groups $block] groups group_faults
if {[dict size $groups] == 0} {
    stop spare_groups "no complete or partial spare group in [file tail $::env(CHECK_DB)]"
}
set group_cells [llength [spare_group_cells 0]]
verdict spare_groups [expr {[llength $group_faults] == 0}] \
    "[dict size $groups] groups of $group_cells cells, [llength $group_faults] faults [lrange $group_faults 0 3]"

# Masters are judged against the plan in both databases, so a master
# changed after placement fails here and not again under spare_place
lassign [read_groups $placed_block] placed_groups placed_faults
set final_numbers  [lsort -integer [dict keys $groups]]
set placed_numbers [lsort -integer [dict keys $placed_groups]]
set only_final {}
foreach index $final_numbers {
    if {$index ni $placed_numbers} {
        lappend only_final $index
    }
}
set only_placed {}
foreach index $placed_numbers {
    if {$index ni $final_numbers} {
        lappend only_placed $index
    }
}
verdict placed_groups [expr {[llength $placed_numbers] > 0 && [llength $placed_faults] == 0
                             && [llength $only_final] == 0 && [llength $only_placed] == 0}] \
    "[llength $placed_numbers] groups at placement, only in the final database {[lrange $only_final 0 5]},\
     only at placement {[lrange $only_placed 0 5]}, [llength $placed_faults] faults [lrange $placed_faults 0 1]"

# Spares as {group name instance function}
set spares {}
dict for {index cells} $groups {
    dict for {name cell} $cells {
        lassign $cell inst function
        lappend spares [list $index $name $inst $function]
    }
}

# ----------------------------------------------------------------------
# Area and share
# ----------------------------------------------------------------------

# The cell area is sign-off's, of every cell but macros, taps, fill and
# decap. Distances are measured from the logic cells (type CORE) alone, by
# whether their centre lies outside or inside a zone.
set zones [spare_zones $block]
set outside {}
set inside {}
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set type [$master getType]
    if {[$master isBlock] || $type ni {CORE CORE_TIEHIGH CORE_TIELOW} || [is_spare $inst]} {
        continue
    }
    set cell_area [expr {$cell_area + [master_area $master]}]
    incr cell_count
    if {$type ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    if {[spare_zone_hit $zones $x $y [expr {$x + 1}] [expr {$y + 1}]] eq ""} {
        lappend outside $x $y [$inst getName]
    } else {
        lappend inside $x $y [$inst getName]
    }
}

set functions [spare_functions]
foreach function $functions {
    set count($function)   0
    set area($function)    0.0
    set masters($function) {}
}
set spare_area 0.0
foreach spare $spares {
    lassign $spare index name inst function
    set master [$inst getMaster]
    incr count($function)
    set area($function) [expr {$area($function) + [master_area $master]}]
    set spare_area [expr {$spare_area + [master_area $master]}]
    if {[$master getName] ni $masters($function)} {
        lappend masters($function) [$master getName]
    }
}

puts [format "note  %-22s %.1f um2 without the spares, %d cells" cell_area $cell_area $cell_count]
set share [expr {$cell_area > 0 ? 100.0 * $spare_area / $cell_area : 0.0}]
verdict spare_share [expr {$cell_area > 0 && $share >= $least_share && $share <= $most_share}] \
    [format "%.2f%% (%d cells, %.1f um2), limits %s%% to %s%%" $share [llength $spares] $spare_area $least_share $most_share]

# ----------------------------------------------------------------------
# Distance from the logic
# ----------------------------------------------------------------------

# Largest Manhattan distance, centre to centre, from a standard cell to the
# nearest spare of each function. Cells are taken in bins, and each bin
# searches only the groups that can hold its nearest spare: those no
# farther than the farthest corner of the nearest complete group.
proc largest_distances {cells spares functions bin_size} {
    set total [llength $functions]
    foreach spare $spares {
        lassign $spare index name inst function
        set box [$inst getBBox]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        set y [expr {([$box yMin] + [$box yMax]) / 2}]
        lappend points($index,$function) $x $y $name
        set present($index,$function) 1
        if {![info exists extent($index)]} {
            set extent($index) [list $x $y $x $y]
        }
        lassign $extent($index) x1 y1 x2 y2
        set extent($index) [list [expr {min($x1, $x)}] [expr {min($y1, $y)}] [expr {max($x2, $x)}] [expr {max($y2, $y)}]]
    }
    set boxes {}
    foreach index [array names extent] {
        lappend boxes $index {*}$extent($index) [expr {[llength [array names present $index,*]] == $total}]
    }

    foreach {x y name} $cells {
        lappend binned([expr {$x / $bin_size}],[expr {$y / $bin_size}]) $x $y $name
    }

    foreach function $functions {
        set worst($function) [list -1 {} {}]
    }
    foreach key [array names binned] {
        set members $binned($key)
        lassign $members x1 y1
        set x2 $x1
        set y2 $y1
        foreach {x y name} $members {
            set x1 [expr {min($x1, $x)}]
            set y1 [expr {min($y1, $y)}]
            set x2 [expr {max($x2, $x)}]
            set y2 [expr {max($y2, $y)}]
        }
        set bound Inf
        set lower_bounds {}
        foreach {index gx1 gy1 gx2 gy2 complete} $boxes {
            lappend lower_bounds $index [expr {max(0, $gx1 - $x2, $x1 - $gx2) + max(0, $gy1 - $y2, $y1 - $gy2)}]
            if {$complete} {
                set bound [expr {min($bound, max($x2 - $gx1, $gx2 - $x1) + max($y2 - $gy1, $gy2 - $y1))}]
            }
        }
        set near {}
        foreach {index lower} $lower_bounds {
            if {$lower <= $bound} {
                lappend near $index
            }
        }
        foreach function $functions {
            set candidates {}
            foreach index $near {
                if {[info exists points($index,$function)]} {
                    lappend candidates {*}$points($index,$function)
                }
            }
            if {$candidates eq {}} {
                set worst($function) [list Inf [lindex $members 2] {}]
                continue
            }
            lassign $worst($function) largest
            foreach {x y name} $members {
                set best Inf
                foreach {px py spare} $candidates {
                    set distance [expr {abs($x - $px) + abs($y - $py)}]
                    if {$distance < $best} {
                        set best $distance
                        set nearest $spare
                    }
                }
                if {$best > $largest} {
                    set largest $best
                    set worst($function) [list $best $name $nearest]
                }
            }
        }
    }
    return [array get worst]
}

set started [clock milliseconds]
array set worst_outside [largest_distances $outside $spares $functions [expr {5 * $dbu}]]
array set worst_inside  [largest_distances $inside $spares $functions [expr {5 * $dbu}]]
set distance_time [expr {([clock milliseconds] - $started) / 1000.0}]

# Largest distance of a class in um, as {distance cell spare}, and the
# functions over the limit
proc class_distances {worst_list limit class} {
    array set worst $worst_list
    set largest {0.0 {} {}}
    set over {}
    foreach function [spare_functions] {
        lassign $worst($function) distance name nearest
        if {$distance eq "Inf"} {
            lappend over "$function none $class"
            continue
        }
        if {$distance < 0} {
            continue
        }
        set distance [um $distance]
        if {$distance > [lindex $largest 0]} {
            set largest [list $distance $name $nearest]
        }
        if {$distance > $limit} {
            lappend over [format "%s %.2f %s" $function $distance $class]
        }
    }
    return [list $largest $over]
}
lassign $distance_limits outside_limit inside_limit
lassign [class_distances [array get worst_outside] $outside_limit outside] outside_largest outside_over
lassign [class_distances [array get worst_inside] $inside_limit inside] inside_largest inside_over

proc shown {worst_list function} {
    lassign [dict get $worst_list $function] distance
    if {$distance eq "Inf"} {
        return none
    }
    if {$distance < 0} {
        return -
    }
    format %.2f [um $distance]
}

puts [format "note  %-22s distances from %d cells outside the zones and %d inside, in %.1f s" \
          spares [expr {[llength $outside] / 3}] [expr {[llength $inside] / 3}] $distance_time]
puts [format "      %-8s %-38s %5s %9s %11s %10s" function masters cells "area um2" "outside um" "inside um"]
foreach function $functions {
    puts [format "      %-8s %-38s %5d %9.2f %11s %10s" $function [join [lsort -dictionary $masters($function)] ,] \
              $count($function) $area($function) [shown [array get worst_outside] $function] [shown [array get worst_inside] $function]]
}
puts [format "      %-8s %-38s %5d %9.2f" total "" [llength $spares] $spare_area]

set over [concat $outside_over $inside_over]
verdict spare_distance [expr {[llength $outside] > 0 && [llength $over] == 0}] \
    [format "outside the zones %.2f um (%s to %s), limit %s um, inside %.2f um (%s to %s), limit %s um, over {%s}" \
         {*}$outside_largest $outside_limit {*}$inside_largest $inside_limit [lrange $over 0 3]]

# ----------------------------------------------------------------------
# Place against the placed database
# ----------------------------------------------------------------------

# A spare that the placed database lacks has failed placed_groups already
set moved {}
set turned {}
set loose {}
foreach spare $spares {
    lassign $spare index name inst
    set placed [$placed_block findInst $name]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
        lappend loose "$name [$inst getPlacementStatus]"
    }
    if {$placed eq "NULL"} {
        continue
    }
    if {[$inst getLocation] ne [$placed getLocation]} {
        lappend moved "$name [lmap value [$placed getLocation] {um $value}] to [lmap value [$inst getLocation] {um $value}]"
    }
    if {[$inst getOrient] ne [$placed getOrient]} {
        lappend turned "$name [$placed getOrient] to [$inst getOrient]"
    }
}
verdict spare_place [expr {[llength $moved] + [llength $turned] + [llength $loose] == 0}] \
    "[llength $moved] moved, [llength $turned] turned, [llength $loose] not fixed\
     [lrange [concat $moved $turned $loose] 0 3]"

# ----------------------------------------------------------------------
# Forbidden zones
# ----------------------------------------------------------------------

set in_zone {}
foreach spare $spares {
    lassign $spare index name inst
    set box [$inst getBBox]
    set zone [spare_zone_hit $zones [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    if {$zone ne ""} {
        lappend in_zone "$name in $zone"
    }
}
verdict spare_zones [expr {[llength $zones] > 0 && [llength $in_zone] == 0}] \
    "[llength $zones] zones, [llength $in_zone] spares inside [lrange $in_zone 0 3]"

# ----------------------------------------------------------------------
# Ties and outputs
# ----------------------------------------------------------------------

# The scan pins of the flip-flops are judged under scan_chains below
set untied {}
set scan_untied {}
set connected {}
set tie_faults {}
foreach spare $spares {
    lassign $spare index name inst function
    set tie [spare_tie_net $index]
    foreach iterm [$inst getITerms] {
        set pin [[$iterm getMTerm] getName]
        set net [$iterm getNet]
        set net_name [expr {$net eq "NULL" ? "none" : [$net getName]}]
        if {[$iterm isInputSignal]} {
            if {$net_name eq $tie} {
                continue
            }
            if {$function eq "sdfh" && $pin in {SI SE}} {
                lappend scan_untied "$name/$pin on $net_name"
            } else {
                lappend untied "$name/$pin on $net_name"
            }
        } elseif {[$iterm isOutputSignal] && $function ne "tielo"} {
            if {$net ne "NULL" && [llength [$net getITerms]] + [llength [$net getBTerms]] > 1} {
                lappend connected "$name/$pin on $net_name"
            }
        }
    }
}
verdict spare_inputs [expr {[llength $untied] == 0}] \
    "[llength $untied] inputs off their group's tie net [lrange $untied 0 3]"

foreach index [dict keys $groups] {
    set tie [spare_tie_net $index]
    set net [$block findNet $tie]
    if {$net eq "NULL"} {
        lappend tie_faults "$tie missing"
        continue
    }
    set members [dict get $groups $index]
    set drivers {}
    foreach iterm [$net getITerms] {
        set owner [[$iterm getInst] getName]
        set pin   [[$iterm getMTerm] getName]
        if {[$iterm isOutputSignal]} {
            lappend drivers $owner/$pin
            if {![dict exists $members $owner] || [lindex [dict get $members $owner] 1] ne "tielo"} {
                lappend tie_faults "$tie driven by $owner/$pin"
            }
        } elseif {![dict exists $members $owner] || ![$iterm isInputSignal]} {
            lappend tie_faults "$tie holds $owner/$pin"
        }
    }
    if {[llength $drivers] != 1} {
        lappend tie_faults "$tie has [llength $drivers] drivers {$drivers}"
    }
    if {[llength [$net getBTerms]] > 0} {
        lappend tie_faults "$tie reaches a port"
    }
}
verdict tie_nets [expr {[llength $tie_faults] == 0}] \
    "[dict size $groups] tie nets, [llength $tie_faults] faults [lrange $tie_faults 0 3]"

verdict spare_outputs [expr {[llength $connected] == 0}] \
    "[llength $connected] spare outputs reach another pin [lrange $connected 0 3]"

# ----------------------------------------------------------------------
# Scan chains
# ----------------------------------------------------------------------

# Names in the list are escaped as in the netlist
set listed 0
set unread {}
set chained {}
if {[catch {open $::env(CHECK_SCAN_CHAINS)} channel]} {
    lappend unread "list unreadable: $channel"
} else {
    foreach line [split [read $channel] \n] {
        if {[string trim $line] eq "" || [string index [string trimleft $line] 0] eq "#"} {
            continue
        }
        if {![regexp {^\s*\d+\s+\d+\s+\S+\s+\S+\s+(\S+)\s*$} $line -> instance]} {
            lappend unread $line
            continue
        }
        incr listed
        set instance [string map {\\ {}} $instance]
        if {[string match $::spare_prefix* $instance]} {
            lappend chained $instance
        }
    }
    close $channel
}
verdict scan_chains [expr {$listed > 0 && [llength $unread] == 0 && [llength $chained] == 0 && [llength $scan_untied] == 0}] \
    "$listed chain elements listed, [llength $unread] lines unread, [llength $chained] spares listed,\
     [llength $scan_untied] spare SI or SE untied [lrange [concat $unread $chained $scan_untied] 0 3]"

# ----------------------------------------------------------------------
# Held objects
# ----------------------------------------------------------------------

# The flip-flops may be free, because the clock tree builder stops on a
# dont_touch flip-flop
set free {}
foreach spare $spares {
    lassign $spare index name inst function
    if {$function ne "sdfh" && ![$inst isDoNotTouch]} {
        lappend free $name
    }
}
foreach index [dict keys $groups] {
    set net [$block findNet [spare_tie_net $index]]
    if {$net ne "NULL" && ![$net isDoNotTouch]} {
        lappend free [$net getName]
    }
}
verdict dont_touch [expr {[llength $free] == 0}] "[llength $free] gates, ties or tie nets not dont_touch [lrange $free 0 3]"

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "SPARE CHECK FAIL ($failures rules)"
    exit 1
}
puts "SPARE CHECK PASS"
