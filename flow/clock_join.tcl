# ----------------------------------------------------------------------
# clock_join.tcl    Macro clock pins joined to the built register tree
# ----------------------------------------------------------------------
# The fakeram macros hold their inputs for 50 ps after the clock, which
# with a balanced clock costs several hold buffers on each of about 1,200
# macro inputs. Their input paths have over 200 ps of setup slack, so
# each macro is clocked ahead of the registers instead: its gate (or, for
# the ungated key and tag macros, a strong leaf buffer) is fed from the
# tree net whose arrival gives the chosen lead at the slow corner.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Macro, its clock net before the tree, and its input setup slack
set macro_clocks {}
set list_file [open $::env(RESULTS_DIR)/4_macro_clocks.txt]
while {[gets $list_file line] >= 0} {
    lappend macro_clocks $line
}
close $list_file

set ::clock_tree_built 1
source $::env(FLOW_SDC)
estimate_parasitics -placement

# Lead over the registers' mean arrival, and the setup slack kept on the
# macro inputs when the lead is taken from them
set macro_lead       100.0
set macro_slack_kept 100.0

# First estimate of the delay from the tree net through the gate or leaf
# buffer to the macro. The second pass uses the measured delay instead.
set stage_delay 60.0

# A tree net further away costs this much per micron of extra wire, and
# none beyond the reach limit is used
set distance_weight 0.2
set reach_limit     120.0

# ----------------------------------------------------------------------
# Arrivals
# ----------------------------------------------------------------------

# Rising arrival at a pin at the slow corner, in ps
proc slow_arrival {pin} {
    # brings the arrivals up to date after edits
    sta::worst_slack_cmd max
    set times [::clock_arrival::at_vertex [lindex [$pin vertices] 0] rise 1]
    if {![dict exists $times clk_core $::clock_corner]} {
        puts "clock_join: no clk_core arrival at [get_full_name $pin]: $times"
        return 0.0
    }
    return [sta::time_sta_ui [dict get $times clk_core $::clock_corner]]
}

lassign [::clock_arrival::measure clk_core] clock_name register_pins register_means
set ::clock_corner slow
if {![dict exists $register_means $::clock_corner]} {
    set ::clock_corner [lindex [dict keys $register_means] 0]
}
set register_mean [sta::time_sta_ui [dict get $register_means $::clock_corner]]
puts [format "clock_join: registers' mean clk_core arrival %.1f ps (%s)" $register_mean $::clock_corner]

# ----------------------------------------------------------------------
# Register tree nets
# ----------------------------------------------------------------------

# Nets reached from the clock port through buffers alone. Nets behind the
# engines' gates are left out, since those stop with their engine.
set tree_nets {}
set pending [list [[$block findBTerm clk_core] getNet]]
while {[llength $pending]} {
    set pending [lassign $pending net]
    lappend tree_nets $net
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            set output [[$inst findITerm Y] getNet]
            if {$output ne "NULL"} {
                lappend pending $output
            }
        }
    }
}

# Each tree net with its driver's place and arrival
proc tree_candidates {tree_nets} {
    set candidates {}
    foreach net $tree_nets {
        set driver [$net getFirstOutput]
        if {$driver eq "NULL"} {
            continue
        }
        set inst [$driver getInst]
        lassign [$inst getLocation] x y
        set pin [get_pins [$inst getName]/Y]
        lappend candidates [list $net $x $y [slow_arrival $pin]]
    }
    return $candidates
}

# The tree net within reach whose driver arrival is nearest the goal
proc nearest_candidate {candidates pin_x pin_y goal} {
    upvar #0 ::clock_join_settings settings
    set best      {}
    set best_cost 1e9
    foreach candidate $candidates {
        lassign $candidate net x y arrival
        set distance [expr {(abs($x - $pin_x) + abs($y - $pin_y)) / [dict get $settings dbu]}]
        if {$distance > [dict get $settings reach_limit]} {
            continue
        }
        set cost [expr {abs($arrival - $goal) + [dict get $settings distance_weight] * $distance}]
        if {$cost < $best_cost} {
            set best      [concat $candidate $distance]
            set best_cost $cost
        }
    }
    return $best
}

set ::clock_join_settings [dict create dbu [expr {double($dbu)}] reach_limit $reach_limit distance_weight $distance_weight]

set candidates [tree_candidates $tree_nets]
puts "clock_join: [llength $candidates] buffered nets in the clk_core register tree"

# ----------------------------------------------------------------------
# Join
# ----------------------------------------------------------------------

set leaf_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]

# Beside the tree net's driver, for detailed placement to legalize
proc place_at_driver {inst net} {
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    $inst setLocation [expr {$x + 1080}] $y
    $inst setPlacementStatus PLACED
}

# Macro, the tap buffer input that feeds it, its goal and clock pin place
set feeds {}

foreach entry $macro_clocks {
    lassign $entry macro_name net_name slack
    set macro     [$block findInst $macro_name]
    set clock_pin [$macro findITerm clk]
    set box       [$clock_pin getBBox]
    set pin_x     [expr {([$box xMin] + [$box xMax]) / 2}]
    set pin_y     [expr {([$box yMin] + [$box yMax]) / 2}]

    set lead   [expr {max(0.0, min($macro_lead, $slack - $macro_slack_kept))}]
    set target [expr {$register_mean - $lead}]
    set best   [nearest_candidate $candidates $pin_x $pin_y [expr {$target - $stage_delay}]]
    set tree_net [lindex $best 0]

    # A tap buffer at the tree net drives the wire towards the macro, so
    # the tree net sees one small load however far the macro is. It feeds
    # the buffer macro's own gate, or for the ungated key and tag macros a
    # leaf buffer at the clock pin, which gives the macro a sharp edge.
    set stem [regsub {\.u_macro$} $macro_name {}]
    set tap [odb::dbInst_create $block $leaf_master "$stem.clock_tap"]
    set tap_net [odb::dbNet_create $block "$stem.tap_clock"]
    $tap_net setSigType CLOCK
    set feed [$tap findITerm A]
    $feed connect $tree_net
    [$tap findITerm Y] connect $tap_net
    place_at_driver $tap $tree_net

    set net [$block findNet $net_name]
    if {$net_name ne "clk_core"} {
        set gate_clock [[[$net getFirstOutput] getInst] findITerm CLK]
        $gate_clock disconnect
        $gate_clock connect $tap_net
        $clock_pin connect $net
    } else {
        set leaf [odb::dbInst_create $block $leaf_master "$stem.clock_leaf"]
        set leaf_net [odb::dbNet_create $block "$stem.leaf_clock"]
        $leaf_net setSigType CLOCK
        [$leaf findITerm A] connect $tap_net
        [$leaf findITerm Y] connect $leaf_net
        $clock_pin connect $leaf_net

        set macro_box [$macro getBBox]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set leaf_x [expr {[$macro_box xMin] - 2 * $dbu - [$leaf_master getWidth]}]
        } else {
            set leaf_x [expr {[$macro_box xMax] + 2 * $dbu}]
        }
        $leaf setLocation $leaf_x $pin_y
        $leaf setPlacementStatus PLACED
    }
    lappend feeds [list $macro_name $feed $target $pin_x $pin_y]
    puts [format "clock_join: %-48s lead %5.1f ps from %s (%.1f ps, %.1f um)" \
        $macro_name $lead [$tree_net getName] [lindex $best 3] [lindex $best 4]]
}

global_connect
detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Second pass with measured stage delays
# ----------------------------------------------------------------------

set macro_clock_pins {}
foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    dict set macro_clock_pins [[sta::sta_to_db_inst $cell] getName] [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
}

set candidates [tree_candidates $tree_nets]
foreach feed_entry $feeds {
    lassign $feed_entry macro_name feed target pin_x pin_y
    set macro_pin [dict get $macro_clock_pins $macro_name]
    set tree_net  [$feed getNet]
    set driver    [[$tree_net getFirstOutput] getInst]
    set stage     [expr {[slow_arrival $macro_pin] - [slow_arrival [get_pins [$driver getName]/Y]]}]

    set best [nearest_candidate $candidates $pin_x $pin_y [expr {$target - $stage}]]
    if {[lindex $best 0] ne $tree_net} {
        $feed disconnect
        $feed connect [lindex $best 0]
        place_at_driver [$feed getInst] [lindex $best 0]
    }
    puts [format "clock_join: %-48s stage %5.1f ps, now from %s (%.1f ps, %.1f um)" \
        $macro_name $stage [[lindex $best 0] getName] [lindex $best 3] [lindex $best 4]]
}

detailed_placement
estimate_parasitics -placement

# ----------------------------------------------------------------------
# Result
# ----------------------------------------------------------------------

foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set pin [get_pins -of_objects $cell -filter "lib_pin_name == clk"]
    set arrival [slow_arrival $pin]
    puts [format "clock_join: %-48s clk arrival %6.1f ps, %+6.1f ps from the registers' mean" \
        [get_full_name $cell] $arrival [expr {$arrival - $register_mean}]]
}
