# ----------------------------------------------------------------------
# keepout_cell.tcl    Logic cell moved into the keep-out
# ----------------------------------------------------------------------
# expect: keepout_instances

set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach inst [$block getInsts] {
    if {[string match NAND2* [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$core xMax] - 40000}] [expr {[$core yMin] + 40000}]
        break
    }
}
