# ----------------------------------------------------------------------
# utilization.tcl    A third of the two-level gates removed
# ----------------------------------------------------------------------
# expect: utilization

set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        continue
    }
    if {[regexp {^(NAND|NOR|AND|OR|XOR|XNOR|AO|OA)} [[$inst getMaster] getName]] && [incr count] % 3 == 0} {
        odb::dbInst_destroy $inst
    }
}
