# ----------------------------------------------------------------------
# place_start.tcl    Pins and scan chains after the first placement
# ----------------------------------------------------------------------
# Sourced after global placement without pins. Both steps order their
# objects by where the cells landed; the chains are stitched before the
# placement with pins, so that the port buffers and the timing-driven
# placement see them.

source flow/pins.tcl
source flow/scan_stitch.tcl
