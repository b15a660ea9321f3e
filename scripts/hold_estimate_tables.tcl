# ----------------------------------------------------------------------
# hold_estimate_tables.tcl    Estimated against extracted hold slack
# ----------------------------------------------------------------------

proc fail {message} {
    puts "HOLD ESTIMATE FAIL: $message"
    exit 1
}

lassign $argv dir
if {$dir eq "" || ![file isdirectory $dir]} {
    fail "no session folder given"
}

# ----------------------------------------------------------------------
# Session files
# ----------------------------------------------------------------------

proc read_slacks {file} {
    if {![file readable $file]} {
        fail "missing session file $file"
    }
    set slacks {}
    set channel [open $file]
    while {[gets $channel line] >= 0} {
        set fields [split $line \t]
        if {[llength $fields] != 3 || ![string is double -strict [lindex $fields 1]]} {
            close $channel
            fail "unparsed line in $file: $line"
        }
        dict set slacks [lindex $fields 0] [lindex $fields 1]
    }
    close $channel
    if {![dict size $slacks]} {
        fail "no endpoint in $file"
    }
    return $slacks
}

set sessions {estimate_ff estimate_both estimate_flow estimate_both_unrepaired estimate_flow_unrepaired
              extracted_free extracted_func extracted_shift}
foreach session $sessions {
    set slack($session) [read_slacks $dir/$session.txt]
}

if {![file readable $dir/estimate_hold_buffers.txt]} {
    fail "missing $dir/estimate_hold_buffers.txt"
}
set channel [open $dir/estimate_hold_buffers.txt]
set estimate_buffers {}
foreach name [split [string trim [read $channel]] \n] {
    dict set estimate_buffers $name 1
}
close $channel

if {![file readable $dir/classes.txt]} {
    fail "missing $dir/classes.txt"
}
set channel [open $dir/classes.txt]
set endpoints {}
while {[gets $channel line] >= 0} {
    set fields [split $line \t]
    if {[llength $fields] != 6} {
        close $channel
        fail "unparsed line in classes.txt: $line"
    }
    lassign $fields name class repaired direct kind buffers
    set late 0
    foreach buffer $buffers {
        if {![dict exists $estimate_buffers $buffer]} {
            set late 1
        }
    }
    dict set endpoints $name [dict create class $class repaired $repaired direct $direct kind $kind late $late]
}
close $channel

# ----------------------------------------------------------------------
# Matching by pin name
# ----------------------------------------------------------------------

# Sign-off times scan inputs in the shift mode and the rest in the
# functional mode with scan_en held low. With SE held at 1 the timer
# disables one of the clock gates' CLK to GCLK arcs, and the flip-flops
# behind the engines' gates see only the falling clock edge, so their scan
# paths have no hold check in the shift session. Those scan inputs take
# the functional session's slack, which times scan inputs as well.
proc signoff_session {name} {
    if {[dict get $::endpoints $name kind] eq "scan" && [dict exists $::slack(extracted_shift) $name]} {
        return extracted_shift
    }
    return extracted_func
}

set needed {estimate_ff estimate_both estimate_flow estimate_both_unrepaired estimate_flow_unrepaired extracted_free}
set matched {}
set missing {}
dict for {name facts} $endpoints {
    set absent {}
    foreach session [concat $needed [signoff_session $name]] {
        if {![dict exists $slack($session) $name]} {
            lappend absent $session
        }
    }
    if {[llength $absent]} {
        dict set missing $name $absent
        continue
    }
    set row $facts
    dict set row both            [dict get $slack(estimate_both) $name]
    dict set row ff              [dict get $slack(estimate_ff) $name]
    dict set row flow            [dict get $slack(estimate_flow) $name]
    dict set row both_unrepaired [dict get $slack(estimate_both_unrepaired) $name]
    dict set row flow_unrepaired [dict get $slack(estimate_flow_unrepaired) $name]
    dict set row free            [dict get $slack(extracted_free) $name]
    dict set row signoff         [dict get $slack([signoff_session $name]) $name]
    dict set matched $name $row
}
if {![dict size $matched]} {
    fail "no endpoint matched between the sessions"
}

set classes {
    port       "Ports"
    macro      "Macro inputs"
    gate       "Clock-gate enables"
    sync       "Synchronizer inputs"
    reset      "Reset synchronizer outputs"
    scan       "Scan, QN to SI"
    functional "Functional"
}
set required {port macro reset scan functional}

set repaired [dict filter $matched script {name row} {dict get $row repaired}]
dict for {name row} $endpoints {
    if {![dict exists $classes [dict get $row class]]} {
        fail "endpoint $name has the unknown class [dict get $row class]"
    }
}

# ----------------------------------------------------------------------
# Statistics
# ----------------------------------------------------------------------

# Nearest-rank percentile of a sorted list
proc percentile {sorted fraction} {
    set rank [expr {max(1, int(ceil($fraction * [llength $sorted])))}]
    lindex $sorted [expr {$rank - 1}]
}

proc summary {values} {
    set sorted [lsort -real $values]
    set mean [expr {[tcl::mathop::+ {*}$sorted] / double([llength $sorted])}]
    dict create min [lindex $sorted 0] p5 [percentile $sorted 0.05] median [percentile $sorted 0.5] \
        mean $mean p95 [percentile $sorted 0.95] max [lindex $sorted end]
}

proc of_class {set class} {
    dict filter $set script {name row} {expr {[dict get $row class] eq $class}}
}

foreach class $required {
    if {![dict size [of_class $repaired $class]]} {
        fail "no repaired endpoint of class $class matched"
    }
}

proc column {set expression} {
    set values {}
    dict for {name row} $set {
        lappend values [apply [list row [list expr $expression]] $row]
    }
    return $values
}

proc count_below {set view limit} {
    set count 0
    dict for {name row} $set {
        if {[dict get $row $view] < $limit} {
            incr count
        }
    }
    return $count
}

# ----------------------------------------------------------------------
# Tables
# ----------------------------------------------------------------------

set report [open $dir/hold_estimate.rpt w]
proc out {line} {
    puts $line
    puts $::report $line
}

# A reStructuredText simple table from a header and rows of cells
proc table {header rows} {
    set widths {}
    foreach cell $header {
        lappend widths [string length $cell]
    }
    foreach row $rows {
        set index 0
        foreach cell $row {
            lset widths $index [expr {max([lindex $widths $index], [string length $cell])}]
            incr index
        }
    }
    set rule [join [lmap width $widths {string repeat = $width}] "  "]
    set format [join [lmap width $widths {string cat %-$width s}] "  "]
    out $rule
    out [string trimright [format $format {*}$header]]
    out $rule
    foreach row $rows {
        out [string trimright [format $format {*}$row]]
    }
    out $rule
    out ""
}

proc ps {value} {
    format %+.2f $value
}

proc title {text} {
    out $text
    out [string repeat - [string length $text]]
    out ""
}

title "Matching"
set rows {}
foreach session [concat $needed extracted_func extracted_shift] {
    lappend rows [list $session [dict size $slack($session)]]
}
table {Session Endpoints} $rows
set repaired_all [dict filter $endpoints script {name row} {expr {[dict get $row repaired]}}]
set late [dict filter $repaired script {name row} {expr {[dict get $row late]}}]
out "Endpoints behind hold buffers in the extracted design: [dict size $repaired_all]"
out "Matched in every session by pin name: [dict size $repaired]"
out "Of all endpoints: [dict size $endpoints], matched [dict size $matched]"
out "Repaired endpoints behind a buffer that the estimate lacks: [dict size $late]"
set scan_inputs [dict filter $endpoints script {name row} {expr {[dict get $row kind] eq "scan"}}]
set gated 0
set moved 0
set largest 0.0
dict for {name row} $scan_inputs {
    if {![dict exists $slack(extracted_shift) $name]} {
        incr gated
        continue
    }
    set shift [expr {[dict get $slack(extracted_shift) $name] - [dict get $slack(extracted_func) $name]}]
    if {abs($shift) >= 0.005} {
        incr moved
    }
    if {abs($shift) > abs($largest)} {
        set largest $shift
    }
}
out "Scan inputs: [dict size $scan_inputs], of which $gated without a check in the shift session"
out [format "Scan inputs timed in both modes whose shift slack differs from the functional: %d, at most %+.2f ps" $moved $largest]
out "Unmatched endpoints: [dict size $missing]"
foreach name [lrange [lsort [dict keys $missing]] 0 9] {
    out "  $name: not in [dict get $missing $name]"
}
out ""

# Endpoints behind buffers that the global route's repair added are left
# out of the comparison, since the estimate does not hold those buffers
set compared [dict filter $repaired script {name row} {expr {![dict get $row late]}}]

title "Repaired endpoints, slack"
set rows {}
dict for {class label} $classes {
    set set [of_class $compared $class]
    if {![dict size $set]} {
        continue
    }
    set estimate [summary [column $set {[dict get $row both]}]]
    set signoff  [summary [column $set {[dict get $row signoff]}]]
    set through [llength [lsearch -all -inline [column $set {![dict get $row direct]}] 1]]
    lappend rows [list $label [dict size $set] $through \
        [ps [dict get $estimate min]] [ps [dict get $estimate p5]] [ps [dict get $estimate median]] [ps [dict get $estimate mean]] \
        [ps [dict get $signoff min]] [ps [dict get $signoff p5]] [ps [dict get $signoff median]] [ps [dict get $signoff mean]]]
}
table {Class Endpoints "Through logic" "Est. min" "Est. p5" "Est. p50" "Est. mean" "Ext. min" "Ext. p5" "Ext. p50" "Ext. mean"} $rows

proc difference_rows {set expression} {
    set rows {}
    dict for {class label} $::classes {
        set members [of_class $set $class]
        if {![dict size $members]} {
            continue
        }
        set values [column $members $expression]
        set difference [summary $values]
        set mean [dict get $difference mean]
        set lower [llength [lsearch -all -inline -regexp $values {^-}]]
        lappend rows [list $label [dict size $members] \
            [ps [dict get $difference min]] [ps [dict get $difference p5]] [ps $mean] \
            [ps [dict get $difference p95]] [ps [dict get $difference max]] \
            [format %.0f%% [expr {100.0 * $lower / [llength $values]}]] \
            [expr {$mean < 0 ? "optimistic" : "pessimistic"}]]
    }
    return $rows
}
set difference_header {Class Endpoints Min p5 Mean p95 Max "Below" "On average"}

title "Repaired endpoints, extracted (sign-off) minus estimate (two corners)"
table $difference_header [difference_rows $compared {[dict get $row signoff] - [dict get $row both]}]

title "Repaired endpoints, extracted (flow's view) minus estimate (two corners)"
table $difference_header [difference_rows $compared {[dict get $row free] - [dict get $row both]}]

title "Repaired endpoints, extracted (sign-off) minus estimate (the repair's own SDC)"
table $difference_header [difference_rows $compared {[dict get $row signoff] - [dict get $row flow]}]

title "Repaired endpoints, extracted (sign-off) minus estimate (FF alone)"
table $difference_header [difference_rows $compared {[dict get $row signoff] - [dict get $row ff]}]

title "Repaired endpoints, estimate (two corners) minus estimate (FF alone)"
table $difference_header [difference_rows $compared {[dict get $row both] - [dict get $row ff]}]

title "Repaired endpoints, estimate (the repair's own SDC) minus estimate (two corners)"
table $difference_header [difference_rows $compared {[dict get $row flow] - [dict get $row both]}]

title "Repaired endpoints below a slack on the extracted design"
set rows {}
dict for {class label} $classes {
    set set [of_class $compared $class]
    if {![dict size $set]} {
        continue
    }
    set row [list $label [dict size $set]]
    foreach view {signoff free} {
        foreach limit {0 5 10 15} {
            lappend row [count_below $set $view $limit]
        }
    }
    lappend rows $row
}
table {Class Endpoints "S/O <0" "S/O <5" "S/O <10" "S/O <15" "Flow <0" "Flow <5" "Flow <10" "Flow <15"} $rows

title "Repaired endpoints behind buffers of the global route's repair"
table $difference_header [difference_rows $late {[dict get $row signoff] - [dict get $row both]}]

title "Worst ten repaired endpoints of each class on the extracted design (sign-off)"
dict for {class label} $classes {
    set set [of_class $repaired $class]
    if {![dict size $set]} {
        continue
    }
    set order [lsort -real -index 1 [lmap {name row} $set {list $name [dict get $row signoff]}]]
    set rows {}
    foreach entry [lrange $order 0 9] {
        set row [dict get $set [lindex $entry 0]]
        lappend rows [list [lindex $entry 0] [ps [dict get $row both]] [ps [dict get $row ff]] \
            [ps [dict get $row signoff]] [ps [dict get $row free]] [expr {[dict get $row late] ? "yes" : "no"}]]
    }
    out $label
    out ""
    table {Endpoint "Est. both" "Est. FF" "Ext. S/O" "Ext. flow" "Late buffer"} $rows
}

# ----------------------------------------------------------------------
# All endpoints and the margin forecast
# ----------------------------------------------------------------------

set all [dict filter $matched script {name row} {expr {![dict get $row late]}}]
out "All endpoints compared, without those behind the global route's buffers: [dict size $all]"
out ""

title "All endpoints, extracted (sign-off) minus estimate (two corners)"
table $difference_header [difference_rows $all {[dict get $row signoff] - [dict get $row both]}]

title "All endpoints, extracted (sign-off) minus estimate (the repair's own SDC)"
table $difference_header [difference_rows $all {[dict get $row signoff] - [dict get $row flow]}]

# The slack that a repair to margin X on the estimate would leave: an
# endpoint that met 15 ps before this repair keeps its present slack, one
# that met X keeps its slack before the repair, and one below X ends at X
# plus the overshoot that this repair left above 15 ps. The extracted
# slack adds the endpoint's own difference, extracted minus estimate.
proc forecast {row view margin} {
    set before [dict get $row ${view}_unrepaired]
    set now    [dict get $row $view]
    if {$before >= 15.0} {
        set estimate $now
    } elseif {$before >= $margin} {
        set estimate $before
    } else {
        set estimate [expr {$margin + max(0.0, $now - 15.0)}]
    }
    expr {$estimate + [dict get $row signoff] - $now}
}

set margins {0 5 10 15}
set limits  {5 6 8 10}

# Endpoints below each M for each X, by class, and below M today
proc forecast_counts {view} {
    set counts {}
    dict for {name row} $::all {
        set class [dict get $row class]
        foreach margin $::margins {
            set predicted [forecast $row $view $margin]
            foreach limit $::limits {
                if {$predicted < $limit} {
                    dict incr counts "$class $margin $limit"
                }
            }
        }
        foreach limit $::limits {
            if {[dict get $row signoff] < $limit} {
                dict incr counts "$class present $limit"
            }
        }
    }
    return $counts
}

proc count {counts key} {
    expr {[dict exists $counts $key] ? [dict get $counts $key] : 0}
}

foreach {view text} {both "two corners, SDC read on the estimate" flow "the repair's own SDC"} {
    set counts [forecast_counts $view]

    title "Forecast ($text), endpoints below M = 5 / M = 8 on the extracted design for an estimate margin X"
    set rows {}
    dict for {class label} $classes {
        set set [of_class $all $class]
        if {![dict size $set]} {
            continue
        }
        set row [list $label [dict size $set]]
        foreach margin $margins {
            lappend row "[count $counts "$class $margin 5"] / [count $counts "$class $margin 8"]"
        }
        lappend rows $row
    }
    table {Class Endpoints "X = 0" "X = 5" "X = 10" "X = 15"} $rows

    title "Forecast ($text) for every M, and the present design"
    set rows {}
    dict for {class label} $classes {
        if {![dict size [of_class $all $class]]} {
            continue
        }
        foreach limit $limits {
            set row [list $label $limit]
            foreach margin $margins {
                lappend row [count $counts "$class $margin $limit"]
            }
            lappend row [count $counts "$class present $limit"]
            lappend rows $row
        }
    }
    table {Class M "X = 0" "X = 5" "X = 10" "X = 15" Present} $rows
}

close $report
puts "HOLD ESTIMATE DONE: [dict size $repaired] repaired endpoints matched, report $dir/hold_estimate.rpt"
