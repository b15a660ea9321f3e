# ----------------------------------------------------------------------
# handoff.tcl    Abstract and timing view of the finished block
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init flow/handoff.tcl
#   env HANDOFF_DB      final database
#   env HANDOFF_SPEF    its extracted parasitics
#   env HANDOFF_CORNER  SS or FF, one corner a session
#   env HANDOFF_DIR     folder for the views, with rkm_mover_func.sdc in it

set corner $::env(HANDOFF_CORNER)
source flow/corner_libs.tcl

read_db $::env(HANDOFF_DB)
read_spef $::env(HANDOFF_SPEF)

# The model is written from the resolved functional constraints without
# their driving cells, since write_timing_model counts the clock port's
# into every arc and set_drive 0 does not take a driving cell away
set resolved [open $::env(HANDOFF_DIR)/rkm_mover_func.sdc]
set model_sdc_channel [file tempfile model_sdc .sdc]
foreach line [split [read $resolved] \n] {
    if {![string match set_driving_cell* $line]} {
        puts $model_sdc_channel $line
    }
}
close $resolved
close $model_sdc_channel
read_sdc $model_sdc
file delete $model_sdc

# The model's output tables add the top's load to the block's own net, so
# the SDC's 10 fF would be counted twice (26 ps on key_ready at SS)
set_load 0 [all_outputs]

write_timing_model -library_name rkm_mover_[string tolower $corner] $::env(HANDOFF_DIR)/rkm_mover_[string tolower $corner].lib

if {$corner eq "SS"} {
    write_abstract_lef -bloat_occupied_layers $::env(HANDOFF_DIR)/rkm_mover.lef
}
