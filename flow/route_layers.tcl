# ----------------------------------------------------------------------
# route_layers.tcl    Layer ranges for global routing
# ----------------------------------------------------------------------
# The clock tree was built against M5's resistance, so its nets are kept
# on M5 to M7. Signals use M2 to M7. M8 and M9 carry the chip's power.

set_routing_layers -signal M2-M7 -clock M5-M7
