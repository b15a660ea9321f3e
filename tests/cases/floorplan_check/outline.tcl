# ----------------------------------------------------------------------
# outline.tcl    Die stretched to 1.3:1
# ----------------------------------------------------------------------
# expect: outline

set block [ord::get_db_block]
set die   [$block getDieArea]
$block setDieArea [odb::new_Rect 0 0 [expr {int(1.3 * [$die dy])}] [$die dy]]
