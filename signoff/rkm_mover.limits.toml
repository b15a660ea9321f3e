# ----------------------------------------------------------------------
# rkm_mover.limits.toml    Sign-off limits of the rekey mover
# ----------------------------------------------------------------------

kind  = "block"
kit   = "asap7"

# Ceiling, twice the planned 40,000 synthesized cells
cells = 80000

[limits]
ir_drop_pct = 3

# Signals on M1 to M7, M8 and M9 are the chip's power
[routing]
top_layer = "M7"

# Static power of each macro for the drop analysis
[power]
macro_mw.fakeram_256x64  = 3.0
macro_mw.fakeram7_64x256 = 1.5
macro_mw.fakeram7_256x32 = 2.0

# ----------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------

[[timing.clock]]
name           = "clk_core"
modes          = ["func"]
period_ns      = 0.909
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["func"]
period_ns      = 2.5
uncertainty_ns = [0.010, 0.075]

[[timing.clock]]
name           = "clk_core"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.030]

[[timing.clock]]
name           = "clk_fabric"
modes          = ["shift"]
period_ns      = 10.0
uncertainty_ns = [0.010, 0.075]

# ----------------------------------------------------------------------
# Port budgets
# ----------------------------------------------------------------------

[[timing.port]]
name      = ["rd_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.365]
output_ns = [0.0, 0.365]

[[timing.port]]
name      = ["pg_axis_*"]
modes     = ["func"]
input_ns  = [0.0, 0.455]
output_ns = [0.0, 0.455]

[[timing.port]]
name      = ["key_*", "purge_*"]
modes     = ["func"]
input_ns  = [0.0, 0.410]
output_ns = [0.0, 0.410]

[[timing.port]]
name      = ["ahb_*"]
modes     = ["func"]
input_ns  = [0.0, 1.25]
output_ns = [0.0, 1.25]

# Test interface, registered at the block boundary by the chip's test controller
[[timing.port]]
name       = ["scan_*"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

[[timing.port]]
name       = ["*"]
modes      = ["shift"]
input_pct  = [0.0, 30.0]
output_pct = [0.0, 30.0]

# Drivers and loads in every mode, clocks included
[[timing.port]]
name    = ["*"]
driver  = "BUFx4_ASAP7_75t_L"
load_ff = 10.0

# ----------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------

# Steady-state cycles per 4 KiB data unit, from the sustained workload
[[goal]]
figure = "bench_unit_cycles"
max    = 4200

# Outline at RTL freeze: 209.25 x 167.40 um, 1.25:1, sized for 53% starting
# utilization of the core less the south-east keep-out
[[goal]]
figure = "die_area_um2"
max    = 35030
