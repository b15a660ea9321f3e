# ----------------------------------------------------------------------
# stitch_copy.tcl    Stitch a copy of a placed database
# ----------------------------------------------------------------------
# openroad -exit scripts/scan/stitch_copy.tcl with SCAN_DB_IN, SCAN_DB_OUT,
# SCAN_NETLIST and SCAN_CHAIN_LIST in the environment.

read_db $::env(SCAN_DB_IN)
source flow/scan_stitch.tcl
write_db $::env(SCAN_DB_OUT)
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $::env(SCAN_NETLIST)
