# ----------------------------------------------------------------------
# check_faults.tcl    Own checks seen failing on bad inputs
# ----------------------------------------------------------------------
# Usage: tclsh scripts/check_faults.tcl PLACED_DB WORK_DIR [ROUTED_DB]
#
# Each case under tests/cases/floorplan_check and tests/cases/place_check
# names the rule it must break ("expect: RULE"). Database cases are Tcl
# edits applied to a copy of the placed database, or of the routed one
# where the case says "database: routed"; netlist and SDC cases are given
# to the check as they are. The unedited databases must pass. Routed cases
# are skipped, and counted so, when no routed database is given.

lassign $argv good work routed
if {$good eq "" || $work eq "" || ![file exists $good] || ($routed ne "" && ![file exists $routed])} {
    puts stderr "usage: tclsh check_faults.tcl PLACED_DB WORK_DIR \[ROUTED_DB\]"
    exit 2
}
file mkdir $work

set threads 4
set func_sdc flow/constraints/func.sdc

proc expected_rule {case} {
    set channel [open $case]
    set text [read $channel]
    close $channel
    if {![regexp -line {expect: (\S+)} $text -> rule]} {
        error "check_faults: $case names no expected rule"
    }
    return $rule
}

proc case_database {case} {
    set channel [open $case]
    set text [read $channel]
    close $channel
    if {[regexp -line {database: (\S+)} $text -> database]} {
        return $database
    }
    return placed
}

# Runs a check with the given environment; returns its exit status and output
proc run_check {script environment} {
    global threads
    array set ::env $environment
    set status [catch {exec openroad -exit -no_init -threads $threads $script 2>@1} output options]
    foreach {name value} $environment {
        unset ::env($name)
    }
    if {$status && [lindex [dict get $options -errorcode] 0] ne "CHILDSTATUS"} {
        error "check_faults: $script did not run: $output"
    }
    return [list $status $output]
}

proc edited_copy {case base} {
    global work
    set copy $work/[file rootname [file tail $case]].odb
    set edit $work/edit.tcl
    set channel [open $edit w]
    puts $channel "read_db $base"
    puts $channel {
        # Encoder that extends the wire of the first routed signal net
        proc routed_wire_encoder {} {
            foreach net [[ord::get_db_block] getNets] {
                if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
                    set encoder [odb::dbWireEncoder]
                    $encoder append [$net getWire]
                    return $encoder
                }
            }
            error "check_faults: no routed signal net"
        }
    }
    puts $channel "source $case"
    puts $channel "write_db $copy"
    close $channel
    exec openroad -exit -no_init $edit 2>@1
    return $copy
}

set passed 0
set failed 0
set skipped 0
proc judge {name status output rule} {
    global passed failed
    set broke [regexp -line "^FAIL  $rule " $output]
    if {$rule eq "none"} {
        set ok [expr {$status == 0}]
    } else {
        set ok [expr {$status != 0 && $broke}]
    }
    if {$ok} {
        incr passed
        puts "pass  $name ($rule)"
    } else {
        incr failed
        puts "FAIL  $name (expected $rule)"
        puts $output
    }
}

# ----------------------------------------------------------------------
# Unedited database
# ----------------------------------------------------------------------

lassign [run_check scripts/floorplan_check.tcl [list CHECK_DB $good CHECK_UTIL 53]] status output
judge floorplan_check/unedited $status $output none
lassign [run_check flow/check_place.tcl [list CHECK_DB $good CHECK_SDC $func_sdc]] status output
judge place_check/unedited $status $output none
if {$routed ne ""} {
    lassign [run_check scripts/floorplan_check.tcl [list CHECK_DB $routed CHECK_UTIL ""]] status output
    judge floorplan_check/unedited_routed $status $output none
}

# ----------------------------------------------------------------------
# Floorplan check cases
# ----------------------------------------------------------------------

foreach case [lsort [glob tests/cases/floorplan_check/*]] {
    set rule [expected_rule $case]
    if {[case_database $case] eq "routed"} {
        set base $routed
        set util ""
    } else {
        set base $good
        set util 53
    }
    if {$base eq ""} {
        incr skipped
        puts "skip  floorplan_check/[file tail $case] (no routed database)"
        continue
    }
    if {[file extension $case] eq ".v"} {
        set environment [list CHECK_DB $base CHECK_UTIL $util CHECK_NETLISTS $case]
    } elseif {[catch {edited_copy $case $base} copy]} {
        judge floorplan_check/[file tail $case] 1 "edit failed: $copy" $rule/edit
        continue
    } else {
        set environment [list CHECK_DB $copy CHECK_UTIL $util]
    }
    lassign [run_check scripts/floorplan_check.tcl $environment] status output
    judge floorplan_check/[file tail $case] $status $output $rule
}

# ----------------------------------------------------------------------
# Placement check cases
# ----------------------------------------------------------------------

foreach case [lsort [glob tests/cases/place_check/*]] {
    set rule [expected_rule $case]
    if {[file extension $case] eq ".sdc"} {
        set environment [list CHECK_DB $good CHECK_SDC $case]
    } elseif {[catch {edited_copy $case $good} copy]} {
        judge place_check/[file tail $case] 1 "edit failed: $copy" $rule/edit
        continue
    } else {
        set environment [list CHECK_DB $copy CHECK_SDC $func_sdc]
    }
    lassign [run_check flow/check_place.tcl $environment] status output
    judge place_check/[file tail $case] $status $output $rule
}

puts "$passed passed, $failed failed, $skipped skipped"
exit [expr {$failed > 0}]
