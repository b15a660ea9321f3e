# ----------------------------------------------------------------------
# macro_overlap.tcl    Tweak-key macro moved onto the data-key macro
# ----------------------------------------------------------------------
# expect: macros

set block [ord::get_db_block]
set data  [lindex [lsearch -all -inline -glob [lmap inst [$block getInsts] {$inst getName}] *data_keys*] 0]
foreach inst [$block getInsts] {
    if {[string match *tweak_keys* [$inst getName]] && [[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        lassign [[$block findInst $data] getLocation] x y
        $inst setLocation [expr {$x + 4000}] $y
        $inst setPlacementStatus FIRM
    }
}
