# ----------------------------------------------------------------------
# scan_order.tcl    Scan chains reordered by clock leaf
# ----------------------------------------------------------------------
# Sourced after the tree is built and before hold repair. Each chain keeps
# its flops, its ends and its lockup latch, and only the order between its
# ends changes. Consecutive flops then share a leaf of the tree, so the
# QN-to-SI path of a pair meets no skew beyond the leaf net's own, and the
# clock-to-output of the launching flop covers the hold check.

set block [ord::get_db_block]
set ::scan_dbu [$block getDbUnitsPerMicron]

# A step to a leaf that arrives later than the present one by more than
# the tolerance (slow corner) costs this much wire per ps of the excess
set ::arrival_tolerance 5.0
set ::arrival_weight    [expr {5.0 * $::scan_dbu}]

# ----------------------------------------------------------------------
# Chains from the netlist
# ----------------------------------------------------------------------

proc scan_is_buffer {inst} {
    regexp {^BUF} [[$inst getMaster] getName]
}

# The chain element whose scan input hangs on the net, looked for through
# buffers. The buffers passed are returned as well.
proc scan_next {net} {
    set buffers {}
    set pending [list $net]
    while {[llength $pending]} {
        set pending [lassign $pending net]
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} {
                continue
            }
            set inst   [$iterm getInst]
            set master [[$inst getMaster] getName]
            set pin    [[$iterm getMTerm] getName]
            if {[string match SDFH* $master] && $pin eq "SI"} {
                return [list $inst $buffers]
            }
            if {[$inst getName] eq "scan_lockup_fabric" && $pin eq "D"} {
                return [list $inst $buffers]
            }
            if {[scan_is_buffer $inst]} {
                lappend buffers $inst
                lappend pending [[$inst findITerm Y] getNet]
            }
        }
    }
    return [list {} $buffers]
}

proc scan_output {inst} {
    if {[$inst getName] eq "scan_lockup_fabric"} {
        return [[$inst findITerm Q] getNet]
    }
    return [[$inst findITerm QN] getNet]
}

set chain_count 8
set chains      {}
set passed      {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
    set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
    set elements {}
    while 1 {
        lassign [scan_next $net] inst buffers
        lappend passed {*}$buffers
        if {$inst eq {}} {
            break
        }
        lappend elements $inst
        set net [scan_output $inst]
    }
    if {[llength $elements] < 3} {
        error "scan_order: chain $chain has [llength $elements] elements"
    }
    dict set chains $chain $elements
}

# ----------------------------------------------------------------------
# Clock leaves and their arrivals
# ----------------------------------------------------------------------

proc scan_centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Rising arrival at a flop's clock pin at the slow corner, in ps
proc scan_arrival {inst} {
    sta::worst_slack_cmd max
    set pin   [get_pins [$inst getName]/CLK]
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    dict for {clock corners} $times {
        if {[dict exists $corners slow]} {
            return [sta::time_sta_ui [dict get $corners slow]]
        }
        return [sta::time_sta_ui [lindex [dict values $corners] 0]]
    }
    error "scan_order: no clock reaches [$inst getName]"
}

set ::leaf_arrival {}

proc scan_leaf {inst} {
    set net [[$inst findITerm CLK] getNet]
    set name [$net getName]
    if {![dict exists $::leaf_arrival $name]} {
        dict set ::leaf_arrival $name [scan_arrival $inst]
    }
    return $name
}

# ----------------------------------------------------------------------
# New order between the fixed ends of a run of flops
# ----------------------------------------------------------------------

proc scan_distance {a b} {
    expr {abs([lindex $a 0] - [lindex $b 0]) + abs([lindex $a 1] - [lindex $b 1])}
}

# The leaf groups are visited by the nearest next group, with a penalty
# for a group clocked later than the present one, and the flops of each
# group by the nearest next flop
proc scan_reorder {first middle last} {
    set groups {}
    foreach inst $middle {
        dict lappend groups [scan_leaf $inst] $inst
    }
    set centres {}
    dict for {leaf members} $groups {
        set x 0
        set y 0
        foreach inst $members {
            lassign [scan_centre $inst] cx cy
            incr x $cx
            incr y $cy
        }
        dict set centres $leaf [list [expr {$x / [llength $members]}] [expr {$y / [llength $members]}]]
    }

    set order    [list $first]
    set position [scan_centre $first]
    set arrival  [dict get $::leaf_arrival [scan_leaf $first]]
    while {[dict size $groups]} {
        set best {}
        set best_cost {}
        dict for {leaf members} $groups {
            set late [expr {[dict get $::leaf_arrival $leaf] - $arrival - $::arrival_tolerance}]
            set cost [expr {[scan_distance $position [dict get $centres $leaf]] + max(0.0, $late) * $::arrival_weight}]
            if {$best eq {} || $cost < $best_cost} {
                set best      $leaf
                set best_cost $cost
            }
        }
        set members [dict get $groups $best]
        dict unset groups $best
        while {[llength $members]} {
            set nearest 0
            set nearest_distance {}
            set index 0
            foreach inst $members {
                set distance [scan_distance $position [scan_centre $inst]]
                if {$nearest_distance eq {} || $distance < $nearest_distance} {
                    set nearest          $index
                    set nearest_distance $distance
                }
                incr index
            }
            set inst [lindex $members $nearest]
            set members [lreplace $members $nearest $nearest]
            lappend order $inst
            set position [scan_centre $inst]
        }
        set arrival [dict get $::leaf_arrival $best]
    }
    lappend order $last
    return $order
}

# Wire length and leaf changes along an order, and the changes to a leaf
# that arrives later than the tolerance allows
proc scan_measure {order} {
    set span 0
    set changes 0
    set late 0
    foreach from [lrange $order 0 end-1] to [lrange $order 1 end] {
        incr span [scan_distance [scan_centre $from] [scan_centre $to]]
        set from_leaf [scan_leaf $from]
        set to_leaf   [scan_leaf $to]
        if {$from_leaf ne $to_leaf} {
            incr changes
            if {[dict get $::leaf_arrival $to_leaf] - [dict get $::leaf_arrival $from_leaf] > $::arrival_tolerance} {
                incr late
            }
        }
    }
    return [list [expr {double($span) / $::scan_dbu}] $changes $late]
}

# ----------------------------------------------------------------------
# Restitching
# ----------------------------------------------------------------------

set list_path $::env(RESULTS_DIR)/scan_chains.txt
set list_file [open $list_path w]
puts $list_file "# Scan chains of [$block getName], written by flow/scan_order.tcl"
puts $list_file "# Every SDFH drives the next SI from QN and inverts. The lockup latch does not."
puts $list_file [format "# %-5s %-8s %-14s %-28s %s" chain position output cell instance]

set totals {0 0 0 0 0 0}
set ::scan_links {}
dict for {chain elements} $chains {
    set latch [lsearch -exact [lmap inst $elements {$inst getName}] scan_lockup_fabric]
    if {$latch < 0} {
        set runs [list $elements]
    } else {
        set runs [list [lrange $elements 0 [expr {$latch - 1}]] [lrange $elements [expr {$latch + 1}] end]]
    }

    set ordered {}
    foreach run $runs {
        if {[llength $run] < 3} {
            lappend ordered $run
            continue
        }
        set before [scan_measure $run]
        set after_order [scan_reorder [lindex $run 0] [lrange $run 1 end-1] [lindex $run end]]
        set after [scan_measure $after_order]
        if {[lsort $after_order] ne [lsort $run]} {
            error "scan_order: chain $chain lost or gained a flop"
        }
        foreach from [lrange $after_order 0 end-1] to [lrange $after_order 1 end] {
            set input [$to findITerm SI]
            if {[$input getNet] ne "NULL"} {
                $input disconnect
            }
            $input connect [scan_output $from]
            set pin [sta::find_pin "[$to getName]/SI"]
            if {$pin eq "NULL" || $pin eq ""} {
                error "scan_order: no timing pin for [$to getName]/SI"
            }
            lappend ::scan_links $pin
        }
        lappend ordered $after_order
        puts [format "scan_order: chain %d  %4d flops  %6.0f um  %4d leaf changes  %3d late  (was %6.0f um  %4d  %3d)" \
            $chain [llength $run] [lindex $after 0] [lindex $after 1] [lindex $after 2] \
            [lindex $before 0] [lindex $before 1] [lindex $before 2]]
        set totals [lmap total $totals value [concat $before $after] {expr {$total + $value}}]
    }
    if {$latch >= 0} {
        set elements [concat [lindex $ordered 0] [$block findInst scan_lockup_fabric] [lindex $ordered 1]]
    } else {
        set elements [lindex $ordered 0]
    }

    set position 0
    foreach inst $elements {
        set master [[$inst getMaster] getName]
        set output [expr {[string match SDFH* $master] ? "inverting" : "non-inverting"}]
        puts $list_file [format "  %-5d %-8d %-14s %-28s %s" $chain $position $output $master [$inst getName]]
        incr position
    }
}
close $list_file

lassign $totals span_before changes_before late_before span_after changes_after late_after
puts [format "scan_order: %.0f um, %d leaf changes, %d late (was %.0f um, %d, %d)" \
    $span_after $changes_after $late_after $span_before $changes_before $late_before]

# Buffers that only carried a scan link before are left without loads
set removed 0
set passed [lsort -unique $passed]
while 1 {
    set kept {}
    foreach inst $passed {
        set net [[$inst findITerm Y] getNet]
        if {$net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]])} {
            lappend kept $inst
            continue
        }
        [$inst findITerm A] disconnect
        odb::dbInst_destroy $inst
        if {$net ne "NULL"} {
            odb::dbNet_destroy $net
        }
        incr removed
    }
    if {[llength $kept] == [llength $passed]} {
        break
    }
    set passed $kept
}
puts "scan_order: $removed buffers without loads removed, chain list in $list_path"
