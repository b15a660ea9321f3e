# ----------------------------------------------------------------------
# clock_tree.tcl    Clock tree preparation before the tree builder
# ----------------------------------------------------------------------
# The tree builder would put the eleven macro clock pins on a tree of
# their own, balanced apart from the registers. They are taken off their
# nets here and joined to the register tree by clock_join.tcl once it is
# built, each where its arrival leads the registers by a chosen margin.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Clock wires
# ----------------------------------------------------------------------

# The platform estimates every wire at M3's resistance. The tree is routed
# on M5 and above, where it is about a third of that.
set_wire_rc -clock -layer M5

# ----------------------------------------------------------------------
# Setup slack into each macro
# ----------------------------------------------------------------------

# With ideal clocks, this is what an early macro clock may spend
estimate_parasitics -placement

set ::macro_clock_net   {}
set ::macro_input_slack {}

foreach cell [get_cells -filter "ref_name =~ fakeram*"] {
    set worst 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
        set slack [get_property $pin slack_max]
        if {[get_property $pin lib_pin_name] ne "clk" && $slack ne "INF" && $slack < $worst} {
            set worst $slack
        }
    }
    dict set ::macro_input_slack [[sta::sta_to_db_inst $cell] getName] $worst
}

# ----------------------------------------------------------------------
# Strong gates beside their macros
# ----------------------------------------------------------------------

# Each buffer macro has its own ICGx8DC (review finding R7). It is moved
# next to the macro's clock pin, so the gated net is a few microns long and
# the tree reaches the gate's clock input instead.
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    set clock_pin [$inst findITerm clk]
    set net       [$clock_pin getNet]
    dict set ::macro_clock_net [$inst getName] [$net getName]

    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
        set box  [$clock_pin getBBox]
        set pin_x [expr {([$box xMin] + [$box xMax]) / 2}]
        set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
        set macro_box [$inst getBBox]
        set gate_width [[$gate getMaster] getWidth]
        if {$pin_x - [$macro_box xMin] < [$macro_box xMax] - $pin_x} {
            set gate_x [expr {[$macro_box xMin] - 2 * $dbu - $gate_width}]
        } else {
            set gate_x [expr {[$macro_box xMax] + 2 * $dbu}]
        }
        $gate setLocation $gate_x $pin_y
        $gate setPlacementStatus PLACED
    }

    $clock_pin disconnect
}

# The join after the tree reads this list, so it can also be run alone on
# the tree step's snapshot
set list_file [open $::env(RESULTS_DIR)/4_macro_clocks.txt w]
dict for {name net_name} $::macro_clock_net {
    set slack [dict get $::macro_input_slack $name]
    puts $list_file [list $name $net_name $slack]
    puts [format "clock_tree: %-48s on %-48s input setup slack %6.1f ps" $name $net_name $slack]
}
close $list_file

# The gates moved onto the macros' edges
detailed_placement
