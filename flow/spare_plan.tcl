# ----------------------------------------------------------------------
# spare_plan.tcl    Spare group content and forbidden zones
# ----------------------------------------------------------------------
# Sourced by the spare insertion hook and by the spare measurement, so
# that both read one plan. Lengths are in um unless a name ends in _dbu.

# Flow hooks are sourced inside a procedure, and the procedures here read
# these settings as globals
global spare_prefix spare_rows spare_tile_size spare_area_per_group \
    spare_least_tile_area spare_macro_halo spare_channel_depth

set spare_prefix spare_

# Cells of one group in placement order, two rows: function, master, count
set spare_rows {
    {
        {inv   INVx2_ASAP7_75t_L   2}
        {buf   BUFx2_ASAP7_75t_L   1}
        {buf   BUFx4f_ASAP7_75t_L  1}
        {nand2 NAND2x1_ASAP7_75t_L 2}
        {nor2  NOR2x1_ASAP7_75t_L  2}
        {tielo TIELOx1_ASAP7_75t_L 1}
    }
    {
        {ao21  AO21x1_ASAP7_75t_L  1}
        {oa21  OA21x2_ASAP7_75t_L  1}
        {ao22  AO22x1_ASAP7_75t_L  1}
        {xor2  XOR2x2_ASAP7_75t_L  1}
        {xnor2 XNOR2x2_ASAP7_75t_L 1}
        {sdfh  SDFHx1_ASAP7_75t_L  2}
    }
}

# Tiling of the core, and the cell area that earns a group
set spare_tile_size        16.2
set spare_area_per_group   100.0
set spare_least_tile_area  20.0

# Zones kept free of spares, besides the keep-out
set spare_macro_halo       3.0
set spare_channel_depth    12.0

# Functions of a group, each once, in the order above
proc spare_functions {} {
    set functions {}
    foreach row $::spare_rows {
        foreach cell $row {
            set function [lindex $cell 0]
            if {$function ni $functions} {
                lappend functions $function
            }
        }
    }
    return $functions
}

# Name, master, function and row of each cell of group number index, in
# placement order
proc spare_group_cells {index} {
    set group [format "%sg%03d" $::spare_prefix $index]
    set cells {}
    set numbers [dict create]
    set row_index 0
    foreach row $::spare_rows {
        foreach cell $row {
            lassign $cell function master count
            for {set k 1} {$k <= $count} {incr k} {
                dict incr numbers $function
                lappend cells [list ${group}_${function}_[dict get $numbers $function] $master $function $row_index]
            }
        }
        incr row_index
    }
    return $cells
}

proc spare_tie_net {index} {
    format "%sg%03d_tie" $::spare_prefix $index
}

proc is_spare {inst} {
    string match $::spare_prefix* [$inst getName]
}

# Side of a macro whose signal pins lie outside its centre line
proc macro_pin_side {inst} {
    set box [$inst getBBox]
    set centre [expr {([$box xMin] + [$box xMax]) / 2}]
    set west 0
    set east 0
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ne "SIGNAL"} {
            continue
        }
        set pin [$iterm getBBox]
        if {([$pin xMin] + [$pin xMax]) / 2 < $centre} {
            incr west
        } else {
            incr east
        }
    }
    expr {$west >= $east ? "west" : "east"}
}

# Boxes in dbu that no spare may overlap: hard placement blockages (the
# keep-out), every macro with its halo, and the channel rows that face a
# macro's pin edge (specification, section 11.4)
proc spare_zones {block} {
    set dbu   [$block getDbUnitsPerMicron]
    set halo  [expr {round($::spare_macro_halo * $dbu)}]
    set depth [expr {round($::spare_channel_depth * $dbu)}]
    set zones {}
    foreach blockage [$block getBlockages] {
        set box [$blockage getBBox]
        lappend zones [list keepout [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} {
            continue
        }
        set box [$inst getBBox]
        set name [$inst getName]
        lappend zones [list "halo $name" [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
                           [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
        if {[macro_pin_side $inst] eq "west"} {
            lappend zones [list "channel $name" [expr {[$box xMin] - $depth}] [$box yMin] [$box xMin] [$box yMax]]
        } else {
            lappend zones [list "channel $name" [$box xMax] [$box yMin] [expr {[$box xMax] + $depth}] [$box yMax]]
        }
    }
    return $zones
}

# Name of the first zone that a box in dbu overlaps, or empty
proc spare_zone_hit {zones x1 y1 x2 y2} {
    foreach zone $zones {
        lassign $zone name zx1 zy1 zx2 zy2
        if {$x1 < $zx2 && $zx1 < $x2 && $y1 < $zy2 && $zy1 < $y2} {
            return $name
        }
    }
    return ""
}
