# ----------------------------------------------------------------------
# spare_faults.tcl    Spare check seen failing on bad inputs
# ----------------------------------------------------------------------
# Usage: tclsh scripts/spare_faults.tcl FINAL_DB PLACED_DB SCAN_CHAINS WORK_DIR
#   with CHECK_SPARE_SHARE and CHECK_SPARE_DISTANCE set as for the check
#
# Each case under tests/cases/spare_check is a Tcl edit that names the one
# rule it must break ("expect: RULE") and the copies it edits ("edits:",
# any of final, placed and scan_chains, final when not given). Every other
# rule must still pass, so that each case shows its own rule.

lassign $argv final placed scan_chains work
foreach path [list $final $placed $scan_chains] {
    if {$path eq "" || ![file isfile $path]} {
        puts stderr "usage: tclsh spare_faults.tcl FINAL_DB PLACED_DB SCAN_CHAINS WORK_DIR"
        exit 2
    }
}
foreach name {CHECK_SPARE_SHARE CHECK_SPARE_DISTANCE} {
    if {![info exists ::env($name)]} {
        puts stderr "spare_faults: $name not set"
        exit 2
    }
}
set final       [file normalize $final]
set placed      [file normalize $placed]
set scan_chains [file normalize $scan_chains]
file delete -force $work
file mkdir $work
set work [file normalize $work]

set threads 2

proc read_file {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

proc header {case field default} {
    if {[regexp -line "^# $field: (.+)\$" [read_file $case] -> value]} {
        return [string trim $value]
    }
    if {$default eq ""} {
        error "spare_faults: $case gives no $field"
    }
    return $default
}

# Runs the check with the given inputs and without the removed ones
proc run_check {name environment {removed {}}} {
    global threads work
    set saved [array get ::env CHECK_*]
    array set ::env $environment
    foreach variable $removed {
        unset -nocomplain ::env($variable)
    }
    set status [catch {exec openroad -exit -no_init -threads $threads scripts/spare_check.tcl 2>@1} output options]
    array unset ::env CHECK_*
    array set ::env $saved
    if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        error "spare_faults: the check did not run: $output"
    }
    set channel [open $work/$name.log w]
    puts $channel $output
    close $channel
    return [list $status $output]
}

# A copy of one input with the case applied: a database read, edited and
# written, or the scan list edited as a file
proc edited_copy {case kind source} {
    global work
    set stem $work/[file rootname [file tail $case]]
    if {$kind eq "scan_chains"} {
        set copy ${stem}_scan_chains.txt
        file copy -force $source $copy
    } else {
        set copy ${stem}_$kind.odb
    }
    set edit ${stem}_$kind.tcl
    set channel [open $edit w]
    puts $channel "source flow/spare_plan.tcl"
    if {$kind eq "scan_chains"} {
        puts $channel [list set scan_chains $copy]
        puts $channel [list source $case]
    } else {
        puts $channel [list read_db $source]
        puts $channel [list source $case]
        puts $channel [list write_db $copy]
    }
    close $channel
    if {[catch {exec openroad -exit -no_init -threads 1 $edit >& ${stem}_$kind.log}]} {
        error "edit of the $kind copy failed, log ${stem}_$kind.log"
    }
    return $copy
}

set passed 0
set failed 0
proc judge {name status output rule} {
    global passed failed work
    set broken [lsort -unique [regexp -all -inline -line {^FAIL  \S+} $output]]
    set broken [lmap line $broken {lindex $line 1}]
    if {$rule eq "none"} {
        set ok [expr {$status == 0 && [llength $broken] == 0 && [regexp -line {^SPARE CHECK PASS$} $output]}]
    } else {
        set ok [expr {$status != 0 && $broken eq [list $rule] && [regexp -line {^SPARE CHECK FAIL} $output]}]
    }
    if {$ok} {
        incr passed
        puts "pass  $name ($rule)"
    } else {
        incr failed
        puts "FAIL  $name (expected $rule, failed {$broken}, log $work/$name.log)"
    }
}

set good [list CHECK_DB $final CHECK_PLACED_DB $placed CHECK_SCAN_CHAINS $scan_chains]

# ----------------------------------------------------------------------
# Unedited inputs
# ----------------------------------------------------------------------

lassign [run_check unedited $good] status output
judge unedited $status $output none

# ----------------------------------------------------------------------
# Missing and unreadable inputs
# ----------------------------------------------------------------------

set not_a_database $work/not_a_database.odb
file copy -force $scan_chains $not_a_database
set input_cases [list \
    scan_list_missing      [list CHECK_SCAN_CHAINS $work/missing.txt] {} \
    placed_not_a_database  [list CHECK_PLACED_DB $not_a_database]     {} \
    distance_limit_missing {}                                          CHECK_SPARE_DISTANCE \
]
foreach {name change removed} $input_cases {
    lassign [run_check $name [dict merge $good $change] $removed] status output
    judge $name $status $output inputs
}

# ----------------------------------------------------------------------
# Edited copies
# ----------------------------------------------------------------------

foreach case [lsort [glob tests/cases/spare_check/*.tcl]] {
    set name [file rootname [file tail $case]]
    set rule [header $case expect ""]
    set environment $good
    if {[catch {
        foreach kind [header $case edits final] {
            switch $kind {
                final       { dict set environment CHECK_DB [edited_copy $case final $final] }
                placed      { dict set environment CHECK_PLACED_DB [edited_copy $case placed $placed] }
                scan_chains { dict set environment CHECK_SCAN_CHAINS [edited_copy $case scan_chains $scan_chains] }
                default     { error "spare_faults: $case edits '$kind'" }
            }
        }
    } message]} {
        set channel [open $work/$name.log w]
        puts $channel $message
        close $channel
        judge $name 1 $message $rule/edit
        continue
    }
    lassign [run_check $name $environment] status output
    judge $name $status $output $rule
    foreach kind {final placed} {
        file delete -force $work/${name}_$kind.odb
    }
}

puts "$passed passed, $failed failed"
exit [expr {$failed > 0}]
