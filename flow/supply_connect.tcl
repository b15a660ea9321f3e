# ----------------------------------------------------------------------
# supply_connect.tcl    Late cells' supplies, spares held in place
# ----------------------------------------------------------------------

# Port, repair and scan cells added in placement join VDD and VSS by the
# grid's own global connection rules. The spares are connected already,
# and global_connect passes over their dont_touch cells with a warning.
global_connect

# Spares are held (FIRM) where legalisation put them, so that no later
# legalisation moves them and an ECO finds each where the hand-off lists it
source flow/spare_plan.tcl
set fixed 0
foreach inst [[ord::get_db_block] getInsts] {
    if {[is_spare $inst]} {
        $inst setPlacementStatus FIRM
        incr fixed
    }
}
puts "supply_connect: $fixed spare cells held in place"
