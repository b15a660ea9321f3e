# ----------------------------------------------------------------------
# keepout_row.tcl    Row put back inside the keep-out
# ----------------------------------------------------------------------
# expect: keepout_rows

set block [ord::get_db_block]
set core  [$block getCoreArea]
set row   [lindex [$block getRows] 0]
odb::dbRow_create $block keepout_row [$row getSite] [expr {[$core xMax] - 20000}] [$core yMin] R0 HORIZONTAL 10 [[$row getSite] getWidth]
