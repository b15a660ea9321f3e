# ----------------------------------------------------------------------
# cts_repair.tcl    Macro clocks joined, then repair after the tree
# ----------------------------------------------------------------------
# The stock repair of the tree step is skipped (SKIP_CTS_REPAIR_TIMING),
# because it would run on the SDC of placement, whose port budgets were
# set against ideal clocks. clock_join.tcl sources the SDC again with the
# tree built, so the budgets follow the registers' mean arrival.

source flow/clock_join.tcl
source flow/scan_order.tcl

# scan_en is held at 0 in the functional mode and at 1 in the shift mode,
# so no sign-off mode times a path from it. The flow leaves it free only so
# that the scan paths into SI get hold repair, and its own paths to the SE
# pins would otherwise be repaired to the core period for nothing.
set_false_path -from [get_ports scan_en]

# ----------------------------------------------------------------------
# Setup and hold at both corners
# ----------------------------------------------------------------------

# A scan link from one flop's QN to the next flop's SI is a short wire
# between flops on one clock leaf, which the estimate gets nearly right.
# It is repaired apart, to a margin of its own, and is left out of hold
# repair at global route, where HOLD_SLACK_MARGIN would apply to it. The
# repair after detailed routing times it again on extracted parasitics.
set scan_links $::scan_links
set_false_path -hold -to $scan_links

estimate_parasitics -placement
repair_timing_helper

unset_path_exceptions -hold -to $scan_links
repair_timing -hold -hold_margin $::env(SCAN_HOLD_SLACK_MARGIN) -verbose
set_false_path -hold -to $scan_links

detailed_placement
check_placement -verbose

# ----------------------------------------------------------------------
# Threshold mix
# ----------------------------------------------------------------------

source flow/vt_share.tcl
