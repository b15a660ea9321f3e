# ----------------------------------------------------------------------
# no_fabric_clock.sdc    Core clock only, ports unconstrained
# ----------------------------------------------------------------------
# expect: check_setup

create_clock -name clk_core -period 909 [get_ports clk_core]
