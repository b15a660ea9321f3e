# ----------------------------------------------------------------------
# route_layers.tcl    Layer ranges and slew margin for global routing
# ----------------------------------------------------------------------
# The clock tree was built against M5's resistance, so its nets are kept
# on M5 to M7. Signals use M2 to M7. M8 and M9 carry the chip's power.

set_routing_layers -signal M2-M7 -clock M5-M7

# The global route's estimate of a long net's slew can fall 11% short of
# the extracted one (a 107-load select net at 354 ps against 320, flow
# run 16), and the ECO then reroutes its loads among held wiring. The
# repair after global routing therefore buffers nets within 15% of the
# limit. Placement keeps its own repair without a margin.
set ::env(SLEW_MARGIN) 15
