# ----------------------------------------------------------------------
# core_size.tcl    Core outline from the scan netlist area
# ----------------------------------------------------------------------
# Sourced before the floorplan is initialized. It sets DIE_AREA and
# CORE_AREA for the stock floorplan step.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set db    [ord::get_db]

# ----------------------------------------------------------------------
# Netlist area with scan flip-flops
# ----------------------------------------------------------------------

# Every DFFHQN becomes the SDFH of its drive after the floorplan, so the
# outline is sized for the scan netlist. Timing-driven placement removes
# the buffers that synthesis put in, so they are counted apart.
set cell_area   0.0
set buffer_area 0.0
set macro_area  0.0
set flops       0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^DFFHQNx([0-9])_ASAP7_75t_(.*)$} [$master getName] -> drive vt]} {
        set master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
        incr flops
    }
    set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } elseif {[string match BUFx* [$master getName]]} {
        set buffer_area [expr {$buffer_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}

# Port, repair and scan-output buffers and the lockup latch then add
# 3.7 to 3.9% to the other cells (three placed databases).
set placement_growth 1.04
set placed_cell_area [expr {$cell_area * $placement_growth}]

# ----------------------------------------------------------------------
# Outline
# ----------------------------------------------------------------------

set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set aspect      1.25
set keepout_share [expr {0.20 * 0.25}]

# Core height in steps of four rows (1.08 um) and width in steps of 25
# sites (1.35 um) keeps the ratio exact on the site grid.
set height_step 1.08
set width_step  1.35

# One tap every 25 um of row and two endcaps per row
set tap_master [$db findMaster $::env(TAP_CELL_NAME)]
set tap_area   [expr {double([$tap_master getWidth]) * [$tap_master getHeight] / $dbu / $dbu}]
set row_height 0.27

set core_height 100.0
for {set pass 0} {$pass < 4} {incr pass} {
    set core_width [expr {$aspect * $core_height}]
    set taps [expr {int($core_height / $row_height) * (ceil($core_width / 25.0) + 2)}]
    set total [expr {$placed_cell_area + $macro_area + $taps * $tap_area}]
    set core_height [expr {sqrt($total / ($utilization * (1.0 - $keepout_share) * $aspect))}]
}
set steps       [expr {round($core_height / $height_step)}]
set core_height [expr {$steps * $height_step}]
set core_width  [expr {$steps * $width_step}]
set free_area   [expr {$core_width * $core_height * (1.0 - $keepout_share)}]
set taps  [expr {int($core_height / $row_height) * (ceil($core_width / 25.0) + 2)}]
set total [expr {$placed_cell_area + $macro_area + $taps * $tap_area}]

# The margin keeps the die at 1.25:1 as well
set margin_x $width_step
set margin_y $height_step
set die_width  [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA)  [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
    [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts "core_size: scan flip-flops              $flops"
puts [format "core_size: cell area (scan netlist)     %9.1f um2" [expr {$cell_area + $buffer_area}]]
puts [format "core_size: of which synthesis buffers   %9.1f um2" $buffer_area]
puts [format "core_size: cell area at placement       %9.1f um2 (x%.2f)" $placed_cell_area $placement_growth]
puts [format "core_size: tap cells (estimate)         %9.1f um2" [expr {$taps * $tap_area}]]
puts [format "core_size: macro area                   %9.1f um2" $macro_area]
puts [format "core_size: core                         %9.3f x %.3f um" $core_width $core_height]
puts [format "core_size: core less keep-out           %9.1f um2" $free_area]
puts [format "core_size: expected utilization         %9.1f %%" [expr {100.0 * $total / $free_area}]]
puts "core_size: DIE_AREA  $::env(DIE_AREA)"
puts "core_size: CORE_AREA $::env(CORE_AREA)"
