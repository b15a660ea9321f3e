# ----------------------------------------------------------------------
# handoff.tcl    Abstract and timing view of the finished block
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init flow/handoff.tcl
#   env HANDOFF_DB      final database
#   env HANDOFF_SPEF    its extracted parasitics
#   env HANDOFF_CORNER  SS or FF, one corner a session
#   env HANDOFF_DIR     folder for the views

set corner $::env(HANDOFF_CORNER)
source flow/corner_libs.tcl

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

set ::clock_tree_built 1
read_sdc flow/constraints/func.sdc
set_propagated_clock [all_clocks]

# The model is written with ideal drivers, since it would count the clock
# port's driving cell into every arc
set_drive 0 [all_inputs]

write_timing_model -library_name rkm_mover_[string tolower $corner] $::env(HANDOFF_DIR)/rkm_mover_[string tolower $corner].lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/rkm_mover.lef
}
