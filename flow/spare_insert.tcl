# ----------------------------------------------------------------------
# spare_insert.tcl    Spare groups placed where the logic lies
# ----------------------------------------------------------------------

source flow/spare_plan.tcl

# Shared with the procedures below, since hooks are sourced inside one
global block db dbu core zones row_spans fixed_cells row_height site_width \
    group_width group_height spare_held

set block [ord::get_db_block]
set db    [ord::get_db]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]
set zones [spare_zones $block]

set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
# Whole tiles of about the planned size, so that no sliver of a tile at
# the core's edge falls below the least area
set columns     [expr {max(1, round([$core dx] / ($spare_tile_size * $dbu)))}]
set tile_rows   [expr {max(1, round([$core dy] / ($spare_tile_size * $dbu)))}]
set tile_width  [expr {[$core dx] / $columns}]
set tile_height [expr {[$core dy] / $tile_rows}]
set tile        [expr {min($tile_width, $tile_height)}]

# ----------------------------------------------------------------------
# Cell area of each tile after global placement
# ----------------------------------------------------------------------

# Cells of a tile as {x y area}, taps and macros left out
array set tile_cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set column [expr {min($columns - 1, max(0, ($x - [$core xMin]) / $tile_width))}]
    set row    [expr {min($tile_rows - 1, max(0, ($y - [$core yMin]) / $tile_height))}]
    set area   [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    lappend tile_cells($column,$row) [list $x $y $area]
}

# Centres of area of a tile's cells cut into count strips of equal area
# from west to east
proc strip_centres {cells count} {
    set total 0.0
    foreach cell $cells {
        set total [expr {$total + [lindex $cell 2]}]
    }
    set centres {}
    set sum_area 0.0
    set sum_x 0.0
    set sum_y 0.0
    set done 0.0
    foreach cell [lsort -integer -index 0 $cells] {
        lassign $cell x y area
        set sum_area [expr {$sum_area + $area}]
        set sum_x [expr {$sum_x + $x * $area}]
        set sum_y [expr {$sum_y + $y * $area}]
        set done [expr {$done + $area}]
        if {$done >= $total * ([llength $centres] + 1) / $count - 1e-9} {
            lappend centres [list [expr {round($sum_x / $sum_area)}] [expr {round($sum_y / $sum_area)}]]
            set sum_area 0.0
            set sum_x 0.0
            set sum_y 0.0
        }
    }
    return [lrange $centres 0 [expr {$count - 1}]]
}

# ----------------------------------------------------------------------
# Legal spot for a group
# ----------------------------------------------------------------------

# Row spans by their lower edge, as {x1 x2 orient}
set row_spans [dict create]
foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend row_spans [$box yMin] [list [$box xMin] [$box xMax] [$row getOrient]]
}

proc row_at {y x1 x2} {
    if {[dict exists $::row_spans $y]} {
        foreach span [dict get $::row_spans $y] {
            lassign $span row_x1 row_x2 orient
            if {$row_x1 <= $x1 && $x2 <= $row_x2} {
                return $orient
            }
        }
    }
    return ""
}

# Width of each row of a group in dbu
set group_widths {}
foreach row $spare_rows {
    set width 0
    foreach cell $row {
        lassign $cell function master count
        incr width [expr {$count * [[$db findMaster $master] getWidth]}]
    }
    lappend group_widths $width
}
set group_width  [tcl::mathfunc::max {*}$group_widths]
set group_height [expr {[llength $spare_rows] * $row_height}]

# Taps and endcaps by the lower edge of their row, as {x1 x2}
set fixed_cells [dict create]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![$master isBlock] && [$master getType] ne "CORE"} {
        set box [$inst getBBox]
        dict lappend fixed_cells [$box yMin] [list [$box xMin] [$box xMax]]
    }
}

# Stretches less the part between x1 and x2
proc cut_out {stretches x1 x2} {
    set kept {}
    foreach stretch $stretches {
        lassign $stretch f1 f2
        if {$x2 <= $f1 || $x1 >= $f2} {
            lappend kept $stretch
            continue
        }
        if {$x1 > $f1} {
            lappend kept [list $f1 $x1]
        }
        if {$x2 < $f2} {
            lappend kept [list $x2 $f2]
        }
    }
    return $kept
}

# Stretches of x where a group fits with its lower edge at y: on a row
# under each of its rows, clear of taps and endcaps, and outside the zones
proc free_stretches {y} {
    global row_height group_height spare_rows zones fixed_cells row_spans
    set free {}
    for {set r 0} {$r < [llength $spare_rows]} {incr r} {
        set row_y [expr {$y + $r * $row_height}]
        set on_row {}
        if {[dict exists $row_spans $row_y]} {
            foreach span [dict get $row_spans $row_y] {
                lappend on_row [lrange $span 0 1]
            }
        }
        if {[dict exists $fixed_cells $row_y]} {
            foreach cell [dict get $fixed_cells $row_y] {
                set on_row [cut_out $on_row {*}$cell]
            }
        }
        if {$r == 0} {
            set free $on_row
            continue
        }
        set both {}
        foreach stretch $free {
            lassign $stretch f1 f2
            foreach span $on_row {
                lassign $span x1 x2
                if {max($x1, $f1) < min($x2, $f2)} {
                    lappend both [list [expr {max($x1, $f1)}] [expr {min($x2, $f2)}]]
                }
            }
        }
        set free $both
    }
    foreach zone $zones {
        lassign $zone name zx1 zy1 zx2 zy2
        if {$zy2 > $y && $zy1 < $y + $group_height} {
            set free [cut_out $free $zx1 $zx2]
        }
    }
    return $free
}

# The free spot nearest to a point, row by row outwards from it, with the
# group's lower left corner on the site grid
proc group_spot {x y reach} {
    global core row_height site_width group_width group_height
    set x0 [expr {$x - $group_width / 2}]
    set y0 [expr {[$core yMin] + round(double($y - $group_height / 2 - [$core yMin]) / $row_height) * $row_height}]
    set best {}
    set best_distance [expr {$reach + 1}]
    for {set step 0} {$step * $row_height < $best_distance} {incr step} {
        foreach gy [lsort -unique [list [expr {$y0 - $step * $row_height}] [expr {$y0 + $step * $row_height}]]] {
            foreach stretch [free_stretches $gy] {
                lassign $stretch x1 x2
                set first [expr {$x1 + (($x1 - [$core xMin]) % $site_width ? $site_width - ($x1 - [$core xMin]) % $site_width : 0)}]
                set last  [expr {$x2 - $group_width - ($x2 - $group_width - [$core xMin]) % $site_width}]
                if {$last < $first} {
                    continue
                }
                set gx [expr {[$core xMin] + round(double($x0 - [$core xMin]) / $site_width) * $site_width}]
                set gx [expr {min($last, max($first, $gx))}]
                set distance [expr {abs($gx - $x0) + abs($gy - $y0)}]
                if {$distance < $best_distance} {
                    set best [list $gx $gy]
                    set best_distance $distance
                }
            }
        }
    }
    return $best
}

# ----------------------------------------------------------------------
# Groups
# ----------------------------------------------------------------------

# The cells stand FIRM on free sites, so that detailed placement
# legalizes the design's own cells around them and no later legalization
# moves them
proc insert_group {index x y} {
    global block db row_height
    set tie_net [odb::dbNet_create $block [spare_tie_net $index]]
    set row_y [dict create]
    set held {}
    set cells [spare_group_cells $index]
    foreach cell $cells {
        lassign $cell name master function row
        if {![dict exists $row_y $row]} {
            dict set row_y $row [list $x [expr {$y + $row * $row_height}]]
        }
        lassign [dict get $row_y $row] cell_x cell_y
        set inst [odb::dbInst_create $block [$db findMaster $master] $name]
        $inst setOrient [row_at $cell_y $cell_x [expr {$cell_x + [[$inst getMaster] getWidth]}]]
        $inst setLocation $cell_x $cell_y
        $inst setPlacementStatus FIRM
        dict set row_y $row [list [expr {$cell_x + [[$inst getMaster] getWidth]}] $cell_y]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal] || ($function eq "tielo" && [$iterm isOutputSignal])} {
                $iterm connect $tie_net
            }
        }
        # The flip-flops stay free, because a dont_touch flip-flop stops
        # the clock tree builder (ODB-0370)
        if {$function ne "sdfh"} {
            lappend held $inst
        }
    }
    lappend ::spare_held {*}$held $tie_net
}

# A tile whose logic lies in a zone, such as a macro channel, gets its
# group at the nearest free spot. Where another group already stands
# within one tile of that spot, the tile gets none, so that groups do not
# pile up at a channel's mouth.
set reach [expr {4 * $tile}]
set spare_held {}
set index 0
set skipped 0
set spots {}
for {set row 0} {$row < $tile_rows} {incr row} {
    for {set column 0} {$column < $columns} {incr column} {
        if {![info exists tile_cells($column,$row)]} {
            continue
        }
        set area 0.0
        foreach cell $tile_cells($column,$row) {
            set area [expr {$area + [lindex $cell 2]}]
        }
        if {$area < $spare_least_tile_area} {
            continue
        }
        set count [expr {max(1, round($area / $spare_area_per_group))}]
        foreach centre [strip_centres $tile_cells($column,$row) $count] {
            lassign $centre target_x target_y
            set spot [group_spot $target_x $target_y $reach]
            if {$spot eq {}} {
                error "spare_insert: no free spot within [expr {4 * $spare_tile_size}] um of [lmap v $centre {expr {double($v) / $dbu}}]"
            }
            lassign $spot x y
            if {abs($x + $group_width / 2 - $target_x) + abs($y + $group_height / 2 - $target_y) > $tile} {
                set crowded 0
                foreach other $spots {
                    if {abs($x - [lindex $other 0]) + abs($y - [lindex $other 1]) < $tile} {
                        set crowded 1
                    }
                }
                if {$crowded} {
                    incr skipped
                    continue
                }
            }
            insert_group $index $x $y
            lappend spots $spot
            lappend zones [list "group $index" $x $y [expr {$x + $group_width}] [expr {$y + $group_height}]]
            incr index
        }
    }
}

set spare_area 0.0
foreach cell [spare_group_cells 0] {
    set master [$db findMaster [lindex $cell 1]]
    set spare_area [expr {$spare_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
# global_connect skips dont_touch cells, so the supplies come first
global_connect
foreach object $spare_held {
    $object setDoNotTouch 1
}
puts [format "spare_insert: %d groups of %d cells, %.1f um2, %d tiles served by a neighbour's group" \
    $index [llength [spare_group_cells 0]] [expr {$index * $spare_area}] $skipped]
