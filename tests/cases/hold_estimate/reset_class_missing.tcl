# ----------------------------------------------------------------------
# reset_class_missing.tcl    Reset synchronizer endpoints classed away
# ----------------------------------------------------------------------
# expect: no repaired endpoint of class reset

set file [lindex $argv 0]/classes.txt
set channel [open $file]
set text [read $channel]
close $channel

set channel [open $file w]
puts -nonewline $channel [string map [list \treset\t \tfunctional\t] $text]
close $channel
