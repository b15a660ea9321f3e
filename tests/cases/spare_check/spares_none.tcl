# ----------------------------------------------------------------------
# spares_none.tcl    Every spare and tie net deleted
# ----------------------------------------------------------------------
# expect: spare_groups

set block [ord::get_db_block]
set ties  {}
foreach net [$block getNets] {
    if {[string match $spare_prefix* [$net getName]]} {
        $net setDoNotTouch 0
        lappend ties $net
    }
}
foreach inst [$block getInsts] {
    if {[is_spare $inst]} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
foreach net $ties {
    odb::dbNet_destroy $net
}
