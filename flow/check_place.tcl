# ----------------------------------------------------------------------
# check_place.tcl    Constraints, macros and supplies of a placed design
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init flow/check_place.tcl
#   env CHECK_DB   placed database
#   env CHECK_SDC  constraints to read against it
#
# Fails on a constraint whose object query matches nothing, an
# unconstrained endpoint or other check_setup finding, an illegal macro,
# illegal placement, or a supply pin or grid that is not connected.

source scripts/verdict.tcl

foreach name {CHECK_DB CHECK_SDC} {
    if {![info exists ::env($name)] || ![file exists $::env($name)]} {
        puts "FAIL  inputs                 $name not given or missing"
        puts "PLACE CHECK FAIL"
        exit 1
    }
}

set libs build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $libs/asap7sc7p5t_${family}_${vt}_SS_nldm_*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}
read_db $::env(CHECK_DB)

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------
# Constraints
# ----------------------------------------------------------------------

# Every object query of the SDC must find something. The queries are
# wrapped while it is read, so a misspelt or vanished name fails here
# instead of leaving a constraint that applies to nothing.
set empty_queries {}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query ::checked_$query
    proc ::$query {args} [string map [list QUERY $query] {
        set found [::checked_QUERY {*}$args]
        if {[llength $found] == 0} {
            lappend ::empty_queries "QUERY $args"
        }
        return $found
    }]
}
set read_error ""
if {[catch {read_sdc $::env(CHECK_SDC)} message]} {
    set read_error $message
}
foreach query {get_ports get_pins get_cells get_nets get_clocks get_lib_cells} {
    rename ::$query {}
    rename ::checked_$query ::$query
}
verdict sdc_read [expr {$read_error eq ""}] "[file tail $::env(CHECK_SDC)] $read_error"
verdict sdc_objects [expr {[llength $empty_queries] == 0}] "[llength $empty_queries] queries match nothing [lrange $empty_queries 0 3]"

source build/kit/asap7/setRC.tcl
estimate_parasitics -placement

sta::redirect_string_begin
check_setup -verbose -unconstrained_endpoints -no_input_delay -no_output_delay -multiple_clock -loops -generated_clocks
set setup_report [string trim [sta::redirect_string_end]]
set setup_lines [llength [split $setup_report "\n"]]
if {$setup_report eq ""} {
    set setup_lines 0
}
verdict check_setup [expr {$setup_lines == 0}] "$setup_lines lines [lrange [split $setup_report "\n"] 0 3]"

# Spare flip-flops have their clock pin on the group's tie net, so they
# are the only unclocked registers allowed (specification, section 11.11)
source flow/spare_plan.tcl
sta::redirect_string_begin
check_setup -verbose -no_clock
set clock_report [split [string trim [sta::redirect_string_end]] "\n"]
set unclocked {}
set spare_clocks 0
set listed 0
if {[lindex $clock_report 0] ne ""} {
    if {![regexp {There (is|are) (\d+) unclocked register/latch pins?\.} [lindex $clock_report 0] -> verb listed]} {
        lappend unclocked "unread line: [lindex $clock_report 0]"
    }
    foreach line [lrange $clock_report 1 end] {
        set pin_name [string trim $line]
        set pin [get_pins -quiet $pin_name]
        if {$pin ne "" && [regexp "^${spare_prefix}g(\\d+)_sdfh_\\d+/CLK\$" $pin_name -> group]} {
            set net [[[sta::sta_to_db_pin $pin] getNet] getName]
            if {$net eq [spare_tie_net [scan $group %d]]} {
                incr spare_clocks
                continue
            }
        }
        lappend unclocked $pin_name
    }
}
verdict unclocked [expr {[llength $unclocked] == 0 && $spare_clocks == $listed}] \
    "$spare_clocks spare clock pins tied, [llength $unclocked] other [lrange $unclocked 0 3]"

# ----------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------

set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
set illegal {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
        continue
    }
    lappend macros $inst
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend illegal "$name [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend illegal "$name outside the core"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
        lappend illegal "$name off the manufacturing grid"
    }
    if {[$inst getOrient] ni {R0 MY}} {
        lappend illegal "$name [$inst getOrient]"
    }
}
for {set i 0} {$i < [llength $macros]} {incr i} {
    set box [[lindex $macros $i] getBBox]
    for {set j [expr {$i + 1}]} {$j < [llength $macros]} {incr j} {
        set other [[lindex $macros $j] getBBox]
        if {[$box xMin] < [$other xMax] && [$other xMin] < [$box xMax] && [$box yMin] < [$other yMax] && [$other yMin] < [$box yMax]} {
            lappend illegal "[[lindex $macros $i] getName] overlaps [[lindex $macros $j] getName]"
        }
    }
}
verdict macros [expr {[llength $macros] == 11 && [llength $illegal] == 0}] "[llength $macros] macros, [llength $illegal] faults [lrange $illegal 0 3]"

sta::redirect_string_begin
set placement_faults [catch {check_placement -verbose} message]
set placement_report [sta::redirect_string_end]
verdict placement [expr {!$placement_faults}] [lindex [split [string trim "$message $placement_report"] "\n"] 0]

# ----------------------------------------------------------------------
# Supplies
# ----------------------------------------------------------------------

set loose {}
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} {
            continue
        }
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            lappend loose "[$inst getName]/[[$iterm getMTerm] getName]"
        }
    }
}
verdict supply_pins [expr {[llength $loose] == 0}] "[llength $loose] supply pins off their net [lrange $loose 0 3]"

foreach net {VDD VSS} {
    set connected [expr {![catch {check_power_grid -net $net} message]}]
    verdict grid_$net $connected [lindex [split $message "\n"] 0]
}

# ----------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------

if {$failures} {
    puts "PLACE CHECK FAIL ($failures rules)"
    exit 1
}
puts "PLACE CHECK PASS"
