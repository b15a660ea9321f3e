# ----------------------------------------------------------------------
# design_shrunk.tcl    Nine in ten design cells deleted
# ----------------------------------------------------------------------
# expect: spare_share

# The spares stay and the logic they were planned for shrinks, so their
# share grows tenfold
set block [ord::get_db_block]
set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[is_spare $inst] || [$master isBlock] || [$master getType] ne "CORE"} {
        continue
    }
    if {[incr count] % 10} {
        $inst setDoNotTouch 0
        odb::dbInst_destroy $inst
    }
}
