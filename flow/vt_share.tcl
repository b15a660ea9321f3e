# ----------------------------------------------------------------------
# vt_share.tcl    SLVT share of the placed instances
# ----------------------------------------------------------------------

set standard_cells 0
set slvt_cells     0
foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP}} {
        continue
    }
    incr standard_cells
    if {[string match *_ASAP7_75t_SL [$master getName]]} {
        incr slvt_cells
    }
}
puts [format "vt_share: %d of %d standard cells are SLVT (%.2f%%)" \
    $slvt_cells $standard_cells [expr {100.0 * $slvt_cells / $standard_cells}]]
