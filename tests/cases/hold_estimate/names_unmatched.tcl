# ----------------------------------------------------------------------
# names_unmatched.tcl    Estimate endpoints renamed, so none matches
# ----------------------------------------------------------------------
# expect: no endpoint matched

set file [lindex $argv 0]/estimate_both.txt
set channel [open $file]
set lines [split [string trimright [read $channel] \n] \n]
close $channel

set channel [open $file w]
foreach line $lines {
    puts $channel renamed.$line
}
close $channel
