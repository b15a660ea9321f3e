# ----------------------------------------------------------------------
# handoff_faults.tcl    Hand-off check seen failing on bad views
# ----------------------------------------------------------------------
# Usage: tclsh scripts/handoff_faults.tcl VIEWS_DIR WORK_DIR

lassign $argv views work
if {$views eq "" || $work eq "" || ![file exists $views/rkm_mover.v]} {
    puts stderr "usage: tclsh handoff_faults.tcl VIEWS_DIR WORK_DIR"
    exit 2
}
file delete -force $work
file mkdir $work
set views [file normalize $views]

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc write_file {path text} {
    set channel [open $path w]
    puts -nonewline $channel $text
    close $channel
}

# A copy of the views in which one file is replaced by the edited text
proc bad_views {case file text} {
    global views work
    set folder $work/$case
    file mkdir $folder
    foreach view [glob -tails -directory $views *] {
        if {$view ne $file} {
            file link -symbolic $folder/$view $views/$view
        }
    }
    write_file $folder/$file $text
    return $folder
}

# The edit must have changed something, or the case proves nothing
proc edited {case before after} {
    if {$before eq $after} {
        error "handoff_faults: the edit of $case changed nothing"
    }
    return $after
}

# A Liberty text with every value of one table of a pin moved by a shift
proc table_shifted {lib pin table shift} {
    set pattern [format {pin\("%s"\).*?%s\(\w+\) \{\s*index_1\("[^"]+"\);\s*values\("([^"]+)"\)} $pin $table]
    if {![regexp -indices $pattern $lib -> values_at]} {
        error "handoff_faults: no $table table of $pin"
    }
    lassign $values_at first last
    set values [lmap value [split [string range $lib $first $last] ,] {format %.5f [expr {$value + $shift}]}]
    return [string replace $lib $first $last [join $values ,]]
}

# ----------------------------------------------------------------------
# Bad views
# ----------------------------------------------------------------------

# Each case gives its mode and corner and the item that must fail
set cases {}

set spef [read_file $views/rkm_mover.spef]
set cut [string first "*D_NET" $spef [expr {[string length $spef] * 6 / 10}]]
bad_views spef_truncated rkm_mover.spef [string range $spef 0 [expr {$cut - 1}]]
lappend cases spef_truncated shift SS spef
unset spef

set netlist [read_file $views/rkm_mover.v]
bad_views netlist_port_renamed rkm_mover.v [edited netlist_port_renamed $netlist [regsub -all {\mkey_ready\M} $netlist key_ready_b]]
lappend cases netlist_port_renamed shift SS lef_pins
unset netlist

set lef [read_file $views/rkm_mover.lef]
bad_views lef_port_renamed rkm_mover.lef [edited lef_port_renamed $lef [regsub -all -line {^(\s*(?:PIN|END)\s+)key_ready$} $lef {\1key_ready_b}]]
lappend cases lef_port_renamed shift SS lef_pins
bad_views lef_macro_renamed rkm_mover.lef [edited lef_macro_renamed $lef [regsub -all -line {^(\s*(?:MACRO|END)\s+)rkm_mover$} $lef {\1rkm_mover_b}]]
lappend cases lef_macro_renamed shift SS gds_top_cell

set sdc [read_file $views/rkm_mover_shift.sdc]
bad_views sdc_unmatched rkm_mover_shift.sdc [edited sdc_unmatched $sdc [regsub {get_ports \{rd_axis_tlast\}} $sdc {get_ports {rd_axis_tlast_b}}]]
lappend cases sdc_unmatched shift SS sdc_shift

# The setup arc of key_valid shifted by 10 ps
set lib [read_file $views/rkm_mover_ss.lib]
regexp -indices {pin\("key_valid"\).*?timing_type : setup_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $lib -> value_at
lassign $value_at first last
set value [string range $lib $first $last]
bad_views lib_arc_shifted rkm_mover_ss.lib [string replace $lib $first $last [format %.5f [expr {$value + 10}]]]
lappend cases lib_arc_shifted func SS "SS late key_valid"

# The clock-to-output arc of key_ready made 2 ps early at every load, one
# more than the check allows
bad_views lib_output_early rkm_mover_ss.lib [edited lib_output_early $lib [table_shifted $lib key_ready cell_rise -2]]
lappend cases lib_output_early func SS "SS late key_ready"
unset lib

# The early clock-to-output arc of key_ready made 2 ps late at every load
set lib [read_file $views/rkm_mover_ss_early.lib]
bad_views lib_early_output_late rkm_mover_ss_early.lib [edited lib_early_output_late $lib [table_shifted $lib key_ready cell_rise 2]]
lappend cases lib_early_output_late func SS "SS early key_ready"
unset lib

# The rising slew of purge_done_valid made 2 ps fast at every load
set lib [read_file $views/rkm_mover_ff.lib]
bad_views lib_slew_fast rkm_mover_ff.lib [edited lib_slew_fast $lib [table_shifted $lib purge_done_valid rise_transition -2]]
lappend cases lib_slew_fast func FF "FF late purge_done_valid"

# The late view in place of the early one, as a chip that reads one view
# for both analyses sees it. Every early arc of an output is late, and the
# chip's hold at the outputs looks better than flat timing.
bad_views lib_early_is_late rkm_mover_ff_early.lib [edited lib_early_is_late $lib [regsub {^library \(rkm_mover_ff\)} $lib {library (rkm_mover_ff_early)}]]
lappend cases lib_early_is_late func FF "FF chip hold"
unset lib

# Both hold arcs of key_last made 5 ps smaller in the early view, as slack
# that the chip would take at that input and flat timing does not have.
# The chip takes the worse edge, which hides a change of one arc by more
# than the edges lie apart (2.05 ps on run 23).
set lib [read_file $views/rkm_mover_ff_early.lib]
if {![regexp -indices {pin\("key_last"\).*?timing_type : hold_rising;\s*rise_constraint\(scalar\) \{\s*values\("([^"]+)"\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\("([^"]+)"\)} $lib -> rise_at fall_at]} {
    error "handoff_faults: no hold arc of key_last"
}
foreach value_at [list $fall_at $rise_at] {
    lassign $value_at first last
    set value [string range $lib $first $last]
    set lib [string replace $lib $first $last [format %.5f [expr {$value - 5}]]]
}
bad_views lib_hold_early rkm_mover_ff_early.lib $lib
lappend cases lib_hold_early func FF "FF chip key_last"
unset lib

# ----------------------------------------------------------------------
# Check runs
# ----------------------------------------------------------------------

set passed 0
set failed 0
foreach {case mode corner item} $cases {
    set ::env(CHECK_DIR) $work/$case
    set ::env(CHECK_MODE) $mode
    set ::env(CHECK_CORNER) $corner
    set status [catch {exec openroad -exit -no_init -threads 1 scripts/handoff_check.tcl 2>@1} output]
    write_file $work/$case.log $output
    if {$status && [regexp -line "^FAIL  $item " $output]} {
        incr passed
        puts "pass  $case (fails $item)"
    } else {
        incr failed
        puts "FAIL  $case (expected $item to fail, log $work/$case.log)"
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
