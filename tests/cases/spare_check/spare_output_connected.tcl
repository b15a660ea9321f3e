# ----------------------------------------------------------------------
# spare_output_connected.tcl    Inverter output of group 40 on a design net
# ----------------------------------------------------------------------
# expect: spare_outputs

set block [ord::get_db_block]
set net {}
foreach inst [$block getInsts] {
    if {![is_spare $inst] && [string match NAND2x1_* [[$inst getMaster] getName]]} {
        set net [[$inst findITerm Y] getNet]
        break
    }
}
set spare [$block findInst spare_g040_inv_1]
$spare setDoNotTouch 0
[$spare findITerm Y] connect $net
$spare setDoNotTouch 1
