# ----------------------------------------------------------------------
# handoff.tcl    Abstract and timing view of the finished block
# ----------------------------------------------------------------------
# Usage: openroad -exit -no_init flow/handoff.tcl
#   env HANDOFF_DB      final database
#   env HANDOFF_SPEF    its extracted parasitics
#   env HANDOFF_CORNER  SS or FF, one corner a session
#   env HANDOFF_DIR     folder for the views

set corner $::env(HANDOFF_CORNER)
set libs   build/kit/asap7/lib/NLDM
foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE SEQ} {
        foreach lib [glob $libs/asap7sc7p5t_${family}_${vt}_${corner}_nldm_*] {
            read_liberty $lib
        }
    }
}
foreach macro {fakeram_256x64 fakeram7_64x256 fakeram7_256x32} {
    read_liberty $libs/$macro.lib
}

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
