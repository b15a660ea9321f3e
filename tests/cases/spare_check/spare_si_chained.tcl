# ----------------------------------------------------------------------
# spare_si_chained.tcl    Flip-flop of group 40 shifted from a design flip-flop
# ----------------------------------------------------------------------
# expect: scan_chains

set block [ord::get_db_block]
set net {}
foreach inst [$block getInsts] {
    if {![is_spare $inst] && [string match SDFH* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm QN] getNet]
        break
    }
}
set tie   [$block findNet [spare_tie_net 40]]
set iterm [[$block findInst spare_g040_sdfh_1] findITerm SI]
$tie setDoNotTouch 0
$iterm disconnect
$iterm connect $net
$tie setDoNotTouch 1
