# ----------------------------------------------------------------------
# misspelt_port.sdc    Functional constraints with a misspelt port
# ----------------------------------------------------------------------
# expect: sdc_objects

source flow/constraints/func.sdc

set_output_delay -clock clk_core -max 410 [get_ports purge_done_tagg*]
