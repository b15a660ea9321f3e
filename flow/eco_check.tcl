# ----------------------------------------------------------------------
# eco_check.tcl    Router's checker around the ECO's routed nets
# ----------------------------------------------------------------------
# Run by the ECO stages in a session of its own, because the checker keeps
# the design that it read at its first call and would miss later wires.

read_db $::env(ECO_CHECK_DB)
source flow/wire_decode.tcl
set block  [ord::get_db_block]
set margin [$block getDbUnitsPerMicron]

set channel [open $::env(ECO_NETS)]
set nets [split [string trim [read $channel]] "\n"]
close $channel

proc markers_in {box file} {
    drt::check_drc -box $box -output_file $file -marker_name eco_check
    set channel [open $file]
    set report [read $channel]
    close $channel
    lmap text [lrange [split [string map {"violation type:" \x01} $report] \x01] 1 end] {string trim $text}
}

proc routed_marker {text} {
    foreach {match name} [regexp -all -inline {net:(\S+)} $text] {
        if {$name in $::nets || [string map {\\ {}} $name] in $::nets} {
            return 1
        }
    }
    return 0
}

# ----------------------------------------------------------------------
# Markers around each net
# ----------------------------------------------------------------------

# Markers in a box 1 um around each net's wire. Only those that name a
# routed net are kept, once each.
set found [dict create]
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
    foreach text [markers_in $box $::env(ECO_CHECK_REPORT).net] {
        if {[routed_marker $text]} {
            dict set found $text 1
        }
    }
}

# ----------------------------------------------------------------------
# Markers confirmed
# ----------------------------------------------------------------------

# The checker also marks the edges of its own tiles, where a cut wire
# shows an end of line or a gap to itself, so each marker must be found
# again in a fresh box 1 um around it. In the metal stage's trial such a
# false marker on a routed net's own wire came back at every pass.
set number {\s*(-?[0-9.]+)\s*}
set pattern "bbox = \\($number,$number\\) - \\($number,$number\\) on Layer (\\S+)"
set report [open $::env(ECO_CHECK_REPORT) w]
set false_markers 0
foreach text [dict keys $found] {
    if {![regexp $pattern $text -> x1 y1 x2 y2 layer]} {
        error "eco_check: unreadable marker: $text"
    }
    set type [lindex [split $text "\n"] 0]
    set x [expr {round(($x1 + $x2) / 2 * $margin)}]
    set y [expr {round(($y1 + $y2) / 2 * $margin)}]
    set again 0
    foreach other [markers_in [list [expr {$x - $margin}] [expr {$y - $margin}] [expr {$x + $margin}] [expr {$y + $margin}]] \
                       $::env(ECO_CHECK_REPORT).marker] {
        if {[lindex [split $other "\n"] 0] eq $type && [regexp $pattern $other -> ox1 oy1 ox2 oy2 other_layer]
            && $other_layer eq $layer && $ox2 >= $x1 && $ox1 <= $x2 && $oy2 >= $y1 && $oy1 <= $y2} {
            set again 1
        }
    }
    if {$again} {
        puts $report "violation type: $text"
    } else {
        incr false_markers
    }
}
close $report
puts "eco_check: [dict size $found] markers on routed nets, $false_markers of them not found again"
