# ----------------------------------------------------------------------
# floorplan.tcl    Keep-out for the thermal and process monitor
# ----------------------------------------------------------------------
# Sourced after the floorplan is initialized. The south-east corner of
# the core (20% of its width by 25% of its height) is reserved for the
# die's monitor: it gets no rows, a hard placement blockage, and routing
# obstructions on M1 to M3.

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set core  [$block getCoreArea]

set core_x1 [$core xMin]
set core_y1 [$core yMin]
set core_x2 [$core xMax]
set core_y2 [$core yMax]

# ----------------------------------------------------------------------
# Keep-out box
# ----------------------------------------------------------------------

set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
set row_height [[[lindex [$block getRows] 0] getSite] getHeight]

# Rounded outwards to whole sites and rows
set keepout_width  [expr {int(ceil(0.20 * ($core_x2 - $core_x1) / $site_width)) * $site_width}]
set keepout_height [expr {int(ceil(0.25 * ($core_y2 - $core_y1) / $row_height)) * $row_height}]

set keepout_x1 [expr {$core_x2 - $keepout_width}]
set keepout_y1 $core_y1
set keepout_x2 $core_x2
set keepout_y2 [expr {$core_y1 + $keepout_height}]

puts [format "floorplan: keep-out %.3f %.3f %.3f %.3f um" \
    [expr {double($keepout_x1) / $dbu}] [expr {double($keepout_y1) / $dbu}] \
    [expr {double($keepout_x2) / $dbu}] [expr {double($keepout_y2) / $dbu}]]

# ----------------------------------------------------------------------
# Rows
# ----------------------------------------------------------------------

# Rows that reach into the box end at its west edge. So does the row on
# top of it, whose cells' M1 rails would reach 9 nm into the box.
set cut 0
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $keepout_y2 || [$box xMax] <= $keepout_x1} {
        continue
    }
    set name   [$row getName]
    set site   [$row getSite]
    set origin [$row getOrigin]
    set orient [$row getOrient]
    set sites  [expr {($keepout_x1 - [lindex $origin 0]) / $site_width}]
    odb::dbRow_destroy $row
    odb::dbRow_create $block $name $site {*}$origin $orient HORIZONTAL $sites $site_width
    incr cut
}
puts "floorplan: $cut rows end at the keep-out"

# ----------------------------------------------------------------------
# Blockages
# ----------------------------------------------------------------------

odb::dbBlockage_create $block $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2

set tech [ord::get_db_tech]
foreach layer {M1 M2 M3} {
    odb::dbObstruction_create $block [$tech findLayer $layer] \
        $keepout_x1 $keepout_y1 $keepout_x2 $keepout_y2
}
