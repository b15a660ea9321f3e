# ----------------------------------------------------------------------
# macro_place.tcl    SRAM macros placed along the data flow
# ----------------------------------------------------------------------
# Units flow from west to east: the input buffer in the south-west, the
# tag table and both key macros along the north edge, and the output
# buffer on the east edge above the keep-out. Each 128-bit slot is a low
# and a high 256x64 macro face to face, the left one mirrored, so that
# both pin edges face one channel. Only R0 and MY are used, so the M4
# pins stay on their tracks.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

proc microns {value} {
    return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

set core_x1 [microns [$core xMin]]
set core_y1 [microns [$core yMin]]
set core_x2 [microns [$core xMax]]
set core_y2 [microns [$core yMax]]
set core_width [expr {$core_x2 - $core_x1}]

# The keep-out is the floorplan's hard placement blockage
set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_y2 [microns [$keepout yMax]]

# Channel between the pin edges of a pair, and between stacked pairs
set channel 12.0
set stack_gap 6.0

# ----------------------------------------------------------------------
# Macros by role
# ----------------------------------------------------------------------

set buffers    {}
set tag_table  {}
set key_macros {}
foreach inst [$block getInsts] {
    switch [[$inst getMaster] getName] {
        fakeram_256x64  { lappend buffers $inst }
        fakeram7_256x32 { lappend tag_table $inst }
        fakeram7_64x256 { lappend key_macros $inst }
    }
}
if {[llength $buffers] != 8 || [llength $tag_table] != 1 || [llength $key_macros] != 2} {
    error "macro_place: expected 8 buffer, 1 tag and 2 key macros"
}

# The input buffer is the one that the read stream reaches first
proc first_buffer_from {port} {
    set block [ord::get_db_block]
    set seen {}
    set pending [list [[$block findBTerm $port] getNet]]
    while {[llength $pending]} {
        set next {}
        foreach net $pending {
            foreach sink [$net getITerms] {
                set inst [$sink getInst]
                if {[dict exists $seen [$inst getName]]} {
                    continue
                }
                dict set seen [$inst getName] 1
                if {[[$inst getMaster] getName] eq "fakeram_256x64"} {
                    return $inst
                }
                foreach output [$inst getITerms] {
                    if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                        lappend next [$output getNet]
                    }
                }
            }
        }
        set pending $next
    }
    error "macro_place: rd_axis_tdata\[0\] reaches no buffer macro"
}

proc buffer_name {inst} {
    regsub {\.gen_slot.*$} [$inst getName] {} name
    return $name
}

set input_buffer [buffer_name [first_buffer_from {rd_axis_tdata[0]}]]

# Slot and half come from the buffer's own structure
set placed {}
foreach inst $buffers {
    # Names in the database escape the brackets
    if {![regexp {gen_slot\\?\[([01])\\?\]\.u_(low|high)\.} [$inst getName] -> slot half]} {
        error "macro_place: [$inst getName] names no slot and half"
    }
    set side [expr {[buffer_name $inst] eq $input_buffer ? "input" : "output"}]
    dict set placed $side $slot $half $inst
}

foreach inst $key_macros {
    if {[string match *tweak* [$inst getName]]} {
        set tweak_keys $inst
    } else {
        set data_keys $inst
    }
}

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

# place_macro puts the M4 pins on their tracks, which can move a macro by
# up to half a pitch. Where that pushes it past the core edge, it is placed
# again one track pitch further in.
proc place {inst x y orientation} {
    set core  [[ord::get_db_block] getCoreArea]
    set pitch 0.048
    for {set attempt 0} {$attempt < 3} {incr attempt} {
        $inst setPlacementStatus UNPLACED
        place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation
        set box [$inst getBBox]
        set moved 0
        if {[$box yMax] > [$core yMax]} { set y [expr {$y - $pitch}]; set moved 1 }
        if {[$box yMin] < [$core yMin]} { set y [expr {$y + $pitch}]; set moved 1 }
        if {[$box xMax] > [$core xMax]} { set x [expr {$x - $pitch}]; set moved 1 }
        if {[$box xMin] < [$core xMin]} { set x [expr {$x + $pitch}]; set moved 1 }
        if {!$moved} {
            break
        }
    }
    $inst setPlacementStatus FIRM
    set box [$inst getBBox]
    puts [format "macro_place: %-45s %-3s %8.3f %8.3f %8.3f %8.3f" [$inst getName] $orientation \
        [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

set buffer_width  16.72
set buffer_height 42.0

# Input slots stacked in the south-west corner, flush with both edges
foreach slot {0 1} {
    set y [expr {$core_y1 + $slot * ($buffer_height + $stack_gap)}]
    place [dict get $placed input $slot low]  $core_x1 $y MY
    place [dict get $placed input $slot high] [expr {$core_x1 + $buffer_width + $channel}] $y R0
}

# Output slots stacked on the east edge, starting on top of the keep-out
foreach slot {0 1} {
    set y [expr {$keepout_y2 + $slot * ($buffer_height + $stack_gap)}]
    set x [expr {$core_x2 - 2 * $buffer_width - $channel}]
    place [dict get $placed output $slot low]  $x $y MY
    place [dict get $placed output $slot high] [expr {$x + $buffer_width + $channel}] $y R0
}

# Tag table in the north-west beside the header path, 14 um off the west
# edge so that its west rows still get taps
set tag_height 42.0
place $tag_table [expr {$core_x1 + 14.0}] [expr {$core_y2 - $tag_height}] MY

# Key macros on the north edge, pins east into channels that run south
# between the engines. The data-key macro sits a quarter of the way east.
set key_width  33.25
set key_height 46.8
set data_x [expr {$core_x1 + round(0.255 * $core_width)}]
place $data_keys $data_x [expr {$core_y2 - $key_height}] MY
place $tweak_keys [expr {$data_x + $key_width + $channel}] [expr {$core_y2 - $key_height}] MY
