# ----------------------------------------------------------------------
# func.sdc    Functional mode constraints of rkm_mover
# ----------------------------------------------------------------------
# Units are those of the ASAP7 Liberty: ps and fF.

source /opt/signoff/sdc.tcl

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

set core_period   909
set fabric_period 2500

create_clock -name clk_core   -period $core_period   [get_ports clk_core]
create_clock -name clk_fabric -period $fabric_period [get_ports clk_fabric]

set_clock_uncertainty -setup 30 [get_clocks clk_core]
set_clock_uncertainty -hold  10 [get_clocks clk_core]
set_clock_uncertainty -setup 75 [get_clocks clk_fabric]
set_clock_uncertainty -hold  10 [get_clocks clk_fabric]

# ----------------------------------------------------------------------
# Test enable
# ----------------------------------------------------------------------

# The flow leaves scan_en free so that the shift paths get hold repair.
# Sign-off holds it low, so the chain through the lockup latch is no
# functional crossing.
if {[info exists ::env(SIGNOFF_MODE)]} {
    set_case_analysis 0 [get_ports scan_en]
}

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
# clk_core interfaces
# ----------------------------------------------------------------------

set core_clock [at_mean_arrival clk_core]

# read stream
set_input_delay  {*}$core_clock -max 365 [get_ports {rd_axis_tvalid rd_axis_tdata[*] rd_axis_tlast}]
set_input_delay  {*}$core_clock -min 0   [get_ports {rd_axis_tvalid rd_axis_tdata[*] rd_axis_tlast}]
set_output_delay {*}$core_clock -max 365 [get_ports rd_axis_tready]
set_output_delay {*}$core_clock -min 0   [get_ports rd_axis_tready]

# program stream
set_input_delay  {*}$core_clock -max 455 [get_ports pg_axis_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports pg_axis_tready]
set_output_delay {*}$core_clock -max 455 [get_ports {pg_axis_tvalid pg_axis_tdata[*] pg_axis_tlast}]
set_output_delay {*}$core_clock -min 0   [get_ports {pg_axis_tvalid pg_axis_tdata[*] pg_axis_tlast}]

# key port
set_input_delay  {*}$core_clock -max 410 [get_ports {key_valid key_data[*] key_slot[*] key_kind key_last}]
set_input_delay  {*}$core_clock -min 0   [get_ports {key_valid key_data[*] key_slot[*] key_kind key_last}]
set_output_delay {*}$core_clock -max 410 [get_ports key_ready]
set_output_delay {*}$core_clock -min 0   [get_ports key_ready]

# purge request and done
set_input_delay  {*}$core_clock -max 410 [get_ports {purge_valid purge_tag[*] purge_done_ready}]
set_input_delay  {*}$core_clock -min 0   [get_ports {purge_valid purge_tag[*] purge_done_ready}]
set_output_delay {*}$core_clock -max 410 [get_ports {purge_ready purge_done_valid purge_done_tag[*]}]
set_output_delay {*}$core_clock -min 0   [get_ports {purge_ready purge_done_valid purge_done_tag[*]}]

# scan, registered by the test controller at 30% of the period
set core_scan_budget [expr {0.30 * $core_period}]

set_input_delay  {*}$core_clock -max $core_scan_budget [get_ports {scan_en scan_in[*]}]
set_input_delay  {*}$core_clock -min 0                 [get_ports {scan_en scan_in[*]}]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set_output_delay {*}$core_clock -min 0                 [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

# ----------------------------------------------------------------------
# clk_fabric interfaces
# ----------------------------------------------------------------------

set fabric_clock [at_mean_arrival clk_fabric]

# AHB-Lite slave
set_input_delay  {*}$fabric_clock -max 1250 [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_input_delay  {*}$fabric_clock -min 0    [get_ports {ahb_hsel ahb_haddr[*] ahb_htrans[*] ahb_hwrite ahb_hsize[*] ahb_hwdata[*] ahb_hready}]
set_output_delay {*}$fabric_clock -max 1250 [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]
set_output_delay {*}$fabric_clock -min 0    [get_ports {ahb_hreadyout ahb_hrdata[*] ahb_hresp}]

# scan_out[7] ends the chain whose tail holds the fabric flip-flops
set fabric_scan_budget [expr {0.30 * $fabric_period}]

set_output_delay {*}$fabric_clock -max $fabric_scan_budget [get_ports {scan_out[7]}]
set_output_delay {*}$fabric_clock -min 0                   [get_ports {scan_out[7]}]

# ----------------------------------------------------------------------
# Crossings between clk_core and clk_fabric
# ----------------------------------------------------------------------

# The clocks are asynchronous. Every core-to-fabric path ends on a two-flop
# synchronizer or on data held stable under the four-phase acknowledge, so
# it is bounded to one core period to keep the bits of a word together.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# Likewise fabric to core: the request and enable synchronizers, and the
# request registers that the synchronized request qualifies.
set_max_delay $core_period -ignore_clock_latency -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_fabric]

# No hold relation exists between asynchronous clocks
set_false_path -hold -from [get_clocks clk_fabric] -to [get_clocks clk_core]

# ----------------------------------------------------------------------
# Asynchronous resets
# ----------------------------------------------------------------------

# Each reset input is given to its own clock so that no port goes without
# an arrival. The exceptions below then bound it.
set_input_delay 0 -clock clk_core   [get_ports rst_core_n]
set_input_delay 0 -clock clk_fabric [get_ports rst_fabric_n]

# rst_core_n asserts the core reset synchronizer asynchronously and is
# released through it, so only its propagation within a core period counts.
set_max_delay $core_period -ignore_clock_latency -from [get_ports rst_core_n]

# The release is synchronized, so removal is not checked at the port
set_false_path -hold -from [get_ports rst_core_n]

# rst_fabric_n likewise, within a fabric period
set_max_delay $fabric_period -ignore_clock_latency -from [get_ports rst_fabric_n]

# The release is synchronized, so removal is not checked at the port
set_false_path -hold -from [get_ports rst_fabric_n]
