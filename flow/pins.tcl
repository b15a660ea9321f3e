# ----------------------------------------------------------------------
# pins.tcl    Pins by interface and edge
# ----------------------------------------------------------------------
# Sourced after the first global placement, so that the pins are ordered
# towards the cells that use them. Edges and spans are fixed here; the
# pin placer orders the pins within them.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

set die_width  [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]

set keepout [[lindex [$block getBlockages] 0] getBBox]
set keepout_x1 [expr {double([$keepout xMin]) / $dbu}]
set keepout_y2 [expr {double([$keepout yMax]) / $dbu}]

proc ports {args} {
    set names {}
    foreach bterm [[ord::get_db_block] getBTerms] {
        foreach pattern $args {
            if {[string match $pattern [$bterm getName]]} {
                lappend names [$bterm getName]
                break
            }
        }
    }
    return $names
}

proc span {edge from to} {
    return [format "%s:%.2f-%.2f" $edge $from $to]
}

# ----------------------------------------------------------------------
# Streams
# ----------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports rd_axis_*] -region left:*
set_io_pin_constraint -pin_names [ports pg_axis_*] -region [span right [expr {$keepout_y2 + 2.0}] $die_height]

# ----------------------------------------------------------------------
# North edge
# ----------------------------------------------------------------------

# Fabric interface and its clock and reset in the north-west, beside the
# tag table. The purge port serves the tag unit, and the key port the key
# macros east of the centre, where the core clock enters.
set_io_pin_constraint -pin_names [ports ahb_*]                  -region [span top [expr {0.02 * $die_width}] [expr {0.24 * $die_width}]]
set_io_pin_constraint -pin_names [ports clk_fabric rst_fabric_n] -region [span top [expr {0.24 * $die_width}] [expr {0.27 * $die_width}]]
set_io_pin_constraint -pin_names [ports purge_*]                -region [span top [expr {0.28 * $die_width}] [expr {0.42 * $die_width}]]
set_io_pin_constraint -pin_names [ports clk_core rst_core_n]    -region [span top [expr {0.48 * $die_width}] [expr {0.52 * $die_width}]]
set_io_pin_constraint -pin_names [ports key_*]                  -region [span top [expr {0.52 * $die_width}] [expr {0.80 * $die_width}]]

# ----------------------------------------------------------------------
# Scan, south and west of the keep-out
# ----------------------------------------------------------------------

set_io_pin_constraint -pin_names [ports scan_*] -region [span bottom 2.0 [expr {$keepout_x1 - 2.0}]]

# Four tracks between pins, so that a 128-bit stream leaves room to escape
place_pins -hor_layers $::env(IO_PLACER_H) -ver_layers $::env(IO_PLACER_V) -corner_avoidance 2.0 \
    -min_distance 4 -min_distance_in_tracks
