# ----------------------------------------------------------------------
# handoff_sdc.tcl    Resolved constraints of one mode for hand-off
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init flow/handoff_sdc.tcl
#   env HANDOFF_DB      final database
#   env HANDOFF_SPEF    its extracted parasitics
#   env HANDOFF_MODE    func or shift, one mode a session
#   env HANDOFF_DIR     folder for the views
#   env SIGNOFF_MODE    set as sign-off sets it, so func holds scan_en low

set corner SS
source flow/corner_libs.tcl

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set mode $::env(HANDOFF_MODE)
set ::clock_tree_built 1
read_sdc flow/constraints/$mode.sdc
set_propagated_clock [all_clocks]

set sdc $::env(HANDOFF_DIR)/rkm_mover_$mode.sdc
write_sdc -no_timestamp $sdc

# ----------------------------------------------------------------------
# Resolved form
# ----------------------------------------------------------------------

set channel [open $sdc]
set text [read $channel]
close $channel

set faults {}
if {[string first /opt/signoff $text] >= 0} {
    lappend faults "refers to /opt/signoff"
}
if {[regexp -line {^\s*proc\s} $text]} {
    lappend faults "defines a proc"
}
foreach line [split $text \n] {
    if {[regexp {^set_(input|output)_delay\s+(\S+)} $line -> kind delay] && ![string is double -strict $delay]} {
        lappend faults "port delay not a number: $line"
    }
}
set delays [regexp -all -line {^set_(input|output)_delay } $text]
if {$delays == 0} {
    lappend faults "no port delay written"
}

if {[llength $faults]} {
    foreach fault $faults {
        puts "HANDOFF SDC FAIL $mode: $fault"
    }
    exit 1
}
puts "HANDOFF SDC DONE $mode: $delays port delays in $sdc"
