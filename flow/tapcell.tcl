# ----------------------------------------------------------------------
# tapcell.tcl    Taps and endcaps, short channel rows kept
# ----------------------------------------------------------------------
# The 12 um channels between the pin edges of paired macros hold the
# write and read registers. Their rows are shorter than the cutter's
# default minimum, so the minimum is set to a few taps' width to keep them.

tapcell \
    -distance 25 \
    -tapcell_master $::env(TAP_CELL_NAME) \
    -endcap_master $::env(TAP_CELL_NAME) \
    -halo_width_x $::env(MACRO_ROWS_HALO_X) \
    -halo_width_y $::env(MACRO_ROWS_HALO_Y) \
    -row_min_width 2.0
