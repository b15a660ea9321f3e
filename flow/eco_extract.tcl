# ----------------------------------------------------------------------
# eco_extract.tcl    Parasitics of the ECO's database, apart
# ----------------------------------------------------------------------
# Run by eco_repair.tcl in a session of its own. Extraction orders every
# wire of the database that it reads, and the DEF of the ordered wires
# lost three short M2 pieces in the GDS merge, so the ECO's own database
# is never extracted in place.

read_db $::env(ECO_CHECK_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
