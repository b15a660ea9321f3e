# ----------------------------------------------------------------------
# cts_repair.tcl    Macro clocks joined, then repair after the tree
# ----------------------------------------------------------------------
# The stock repair of the tree step is skipped (SKIP_CTS_REPAIR_TIMING),
# because it would run on the SDC of placement, whose port budgets were
# set against ideal clocks. clock_join.tcl sources the SDC again with the
# tree built, so the budgets follow the registers' mean arrival.

source flow/clock_join.tcl

# ----------------------------------------------------------------------
# Setup and hold at both corners
# ----------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------

source flow/vt_share.tcl
