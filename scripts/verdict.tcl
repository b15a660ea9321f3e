# ----------------------------------------------------------------------
# verdict.tcl    One result line per rule of an own check
# ----------------------------------------------------------------------

set failures 0
proc verdict {rule ok detail {width 22}} {
    global failures
    if {$ok} {
        puts [format "pass  %-*s %s" $width $rule $detail]
    } else {
        puts [format "FAIL  %-*s %s" $width $rule $detail]
        incr failures
    }
}
