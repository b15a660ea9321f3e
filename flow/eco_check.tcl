# ----------------------------------------------------------------------
# eco_check.tcl    Router's checker around the ECO's routed nets
# ----------------------------------------------------------------------
# Run by eco_repair.tcl in a session of its own, because the checker keeps
# the design that it read at its first call and would miss later wires.

read_db $::env(ECO_CHECK_DB)
source flow/wire_decode.tcl
set block  [ord::get_db_block]
set margin [$block getDbUnitsPerMicron]

set channel [open $::env(ECO_NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel

# Markers in a box 1 um around each net's wire, all in one report
set report [open $::env(ECO_CHECK_REPORT) w]
foreach name $nets {
    set xs {}
    set ys {}
    foreach piece [wire_pieces [[$block findNet $name] getWire]] {
        switch [lindex $piece 0] {
            segment {
                lassign $piece kind layer entry x1 y1 x2 y2
                lappend xs $x1 $x2
                lappend ys $y1 $y2
            }
            via {
                lassign $piece kind via x y
                lappend xs $x
                lappend ys $y
            }
        }
    }
    if {$xs eq {}} {
        error "eco_check: $name has no routed wire"
    }
    set box [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
                  [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
    drt::check_drc -box $box -output_file $::env(ECO_CHECK_REPORT).net -marker_name eco_check
    set channel [open $::env(ECO_CHECK_REPORT).net]
    puts -nonewline $report [read $channel]
    close $channel
}
close $report
