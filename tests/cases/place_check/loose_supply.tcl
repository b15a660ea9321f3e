# ----------------------------------------------------------------------
# loose_supply.tcl    One flip-flop's VDD pin off its net
# ----------------------------------------------------------------------
# expect: supply_pins

set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
