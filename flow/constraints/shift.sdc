# ----------------------------------------------------------------------
# shift.sdc    Scan shift mode constraints of rkm_mover
# ----------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF. Both clock ports carry
# the same 100 MHz tester clock, so the two clocks are timed together and
# the chain that passes from core to fabric flip-flops is checked through
# its lockup latch.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set tester_period 10000

create_clock -name clk_core   -period $tester_period [get_ports clk_core]
create_clock -name clk_fabric -period $tester_period [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks clk_fabric]

# ----------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------

# The tester holds scan_en high for the whole shift, so every SDFH takes
# SI and every clock gate passes the clock.
set_case_analysis 1 [get_ports scan_en]

# ----------------------------------------------------------------------
# Port environment
# ----------------------------------------------------------------------

set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 10 [all_outputs]

# ----------------------------------------------------------------------
# On-chip variation
# ----------------------------------------------------------------------

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# The SRAM macros have a typical view only
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]
set_timing_derate -late  1.10 -cell_delay [get_lib_cells {*/fakeram_256x64 */fakeram7_64x256 */fakeram7_256x32}]

# ----------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------

# Every port is registered by the tester at 30% of its period
set tester_budget [expr {0.30 * $tester_period}]

set core_clock   [at_mean_arrival clk_core]
set fabric_clock [at_mean_arrival clk_fabric]

set core_inputs  [get_ports {rd_axis_tvalid rd_axis_tdata[*] rd_axis_tlast pg_axis_tready key_valid key_data[*] key_slot[*] key_kind key_last purge_valid purge_tag[*] purge_done_ready scan_in[*]}]
set core_outputs [get_ports {rd_axis_tready pg_axis_tvalid pg_axis_tdata[*] pg_axis_tlast key_ready purge_ready purge_done_valid purge_done_tag[*] scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_clock -max $tester_budget $core_inputs
set_input_delay  {*}$core_clock -min 0              $core_inputs
set_output_delay {*}$core_clock -max $tester_budget $core_outputs
set_output_delay {*}$core_clock -min 0              $core_outputs

set fabric_inputs  [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set fabric_outputs [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp scan_out[7]}]

set_input_delay  {*}$fabric_clock -max $tester_budget $fabric_inputs
set_input_delay  {*}$fabric_clock -min 0              $fabric_inputs
set_output_delay {*}$fabric_clock -max $tester_budget $fabric_outputs
set_output_delay {*}$fabric_clock -min 0              $fabric_outputs

# scan_en is held by case analysis above, and still gets its budget
set_input_delay  {*}$core_clock -max $tester_budget [get_ports scan_en]
set_input_delay  {*}$core_clock -min 0              [get_ports scan_en]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

set_input_delay {*}$core_clock   -max $tester_budget [get_ports rst_core_n]
set_input_delay {*}$core_clock   -min 0              [get_ports rst_core_n]
set_input_delay {*}$fabric_clock -max $tester_budget [get_ports rst_fabric_n]
set_input_delay {*}$fabric_clock -min 0              [get_ports rst_fabric_n]

# The tester holds both resets released during the shift, and they reach
# only the unscanned reset synchronizers, so each is bounded to one period.
set_max_delay $tester_period -ignore_clock_latency -from [get_ports rst_core_n]

# The release is synchronized, so removal is not checked at the port
set_false_path -hold -from [get_ports rst_core_n]

# rst_fabric_n is bounded the same way, to one tester period
set_max_delay $tester_period -ignore_clock_latency -from [get_ports rst_fabric_n]

# The release is synchronized, so removal is not checked at the port
set_false_path -hold -from [get_ports rst_fabric_n]

# ----------------------------------------------------------------------
# Between the clocks
# ----------------------------------------------------------------------

# With scan_en high every flip-flop takes SI, and the only chain that
# passes between the clocks runs from core to fabric flip-flops through the
# lockup latch. A fabric-to-core path therefore carries no shift data, and
# its hold is not checked in this mode. The functional mode does not time
# these paths either, because the clocks are asynchronous there.
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]
