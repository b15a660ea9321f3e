# ----------------------------------------------------------------------
# spare_list.tcl    Hand-off list of the spare cells
# ----------------------------------------------------------------------

source flow/spare_plan.tcl

foreach name {HANDOFF_DB HANDOFF_SPARES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "spare_list: $name not given"
    }
}
read_db $::env(HANDOFF_DB)
set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Spares by group, each group in the plan's order
set found [dict create]
foreach inst [$block getInsts] {
    if {![is_spare $inst]} {
        continue
    }
    if {![regexp "^${spare_prefix}g(\\d+)_" [$inst getName] -> digits]} {
        error "spare_list: [$inst getName] belongs to no group"
    }
    dict set found [scan $digits %d] [$inst getName] $inst
}
if {[dict size $found] == 0} {
    error "spare_list: no spare cells in $::env(HANDOFF_DB)"
}

set lines {}
foreach index [lsort -integer [dict keys $found]] {
    set group [dict get $found $index]
    foreach cell [spare_group_cells $index] {
        lassign $cell name master function
        if {![dict exists $group $name]} {
            continue
        }
        set inst [dict get $group $name]
        dict unset group $name
        set inputs {}
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                set net [$iterm getNet]
                lappend inputs [[$iterm getMTerm] getName]=[expr {$net eq "NULL" ? "-" : [$net getName]}]
            }
        }
        if {$inputs eq {}} {
            set inputs -
        }
        set box [$inst getBBox]
        lappend lines [format "%-22s %-20s %-8s %9.3f %9.3f  %-6s %s" $name [[$inst getMaster] getName] $function \
                           [expr {double([$box xMin]) / $dbu}] [expr {double([$box yMin]) / $dbu}] \
                           [$inst getOrient] [join $inputs]]
    }
    if {[dict size $group] > 0} {
        error "spare_list: [dict keys $group] outside the plan of group $index"
    }
}

set channel [open $::env(HANDOFF_SPARES) w]
puts $channel [format "# %-20s %-20s %-8s %9s %9s  %-6s %s" instance master function x_um y_um orient inputs]
puts $channel [join $lines \n]
close $channel
puts "spare_list: [llength $lines] spares of [dict size $found] groups in $::env(HANDOFF_SPARES)"
