# ----------------------------------------------------------------------
# spare_resized.tcl    Second inverter of group 40 swapped to INVx3
# ----------------------------------------------------------------------
# expect: spare_groups

# odb refuses to swap the master of a dont_touch instance
set inst [[ord::get_db_block] findInst spare_g040_inv_2]
$inst setDoNotTouch 0
if {![$inst swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]]} {
    error "spare_resized: swap refused"
}
$inst setDoNotTouch 1
