# ----------------------------------------------------------------------
# dangling_hold_buffer.tcl    Hold buffer output left without a load
# ----------------------------------------------------------------------
# expect: UNCLASSIFIED

foreach inst [[ord::get_db_block] getInsts] {
    if {[string match hold* [$inst getName]]} {
        [$inst findITerm Y] disconnect
        break
    }
}
