# ----------------------------------------------------------------------
# config.mk    Flow settings of rkm_mover on ASAP7
# ----------------------------------------------------------------------

export DESIGN_NAME     = rkm_mover
export DESIGN_NICKNAME = rkm_mover
export PLATFORM        = asap7
export PLATFORM_DIR    = build/kit/asap7

# ----------------------------------------------------------------------
# Libraries and corners
# ----------------------------------------------------------------------

# LVT first, so that flip-flops, clock gates and clock buffers are LVT.
# The Makefile keeps SLVT out of synthesis, so only repair brings it in.
export ASAP7_USE_VT = LVT SLVT
export CORNER       = WC
export CORNERS      = slow fast

MACROS = fakeram_256x64 fakeram7_64x256 fakeram7_256x32

export ADDITIONAL_LEFS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lef/$(macro).lef)
export ADDITIONAL_LIBS = $(foreach macro,$(MACROS),$(PLATFORM_DIR)/lib/NLDM/$(macro).lib)

# The macros have one Liberty view, which serves both corners
export SLOW_LIB_FILES = $(WC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)
export FAST_LIB_FILES = $(BC_NLDM_LIB_FILES) $(ADDITIONAL_LIBS)

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

export VERILOG_FILES      = $(sort $(wildcard rtl/*.sv))
export SDC_FILE           = flow/constraints/func.sdc
export SYNTH_HDL_FRONTEND = slang

# The macros are black boxes with their kit LEF and Liberty
export SYNTH_BLACKBOXES = $(MACROS)

export ABC_CLOCK_PERIOD_IN_PS = 909

# Without the kit's full-adder map and with ABC kept out of the generic
# pass, the adder and S-box logic maps for delay at this size. State
# machines keep their RTL encoding and synth_keep.tcl keeps every register
# as written, so that sign-off can pair each one with the RTL.
export ADDER_MAP_FILE         =
export SYNTH_ARGS             = -noabc -nofsm
export SYNTH_CANONICALIZE_TCL = flow/synth_keep.tcl

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

export PRE_FLOORPLAN_TCL   = flow/core_size.tcl
export FOOTPRINT_TCL       = flow/floorplan.tcl
export POST_FLOORPLAN_TCL  = flow/scan_replace.tcl
export MACRO_PLACEMENT_TCL = flow/macro_place.tcl
export TAPCELL_TCL         = flow/tapcell.tcl
export PDN_TCL             = flow/pdn.tcl

# Share of the core less the keep-out that cells, taps and macros fill at
# the first placement
export TARGET_UTILIZATION = 53

# Rows keep this distance from every macro edge, so taps and endcaps fit
export MACRO_ROWS_HALO_X = 1.0
export MACRO_ROWS_HALO_Y = 1.0

export MIN_ROUTING_LAYER = M2
export MAX_ROUTING_LAYER = M7

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = flow/place_start.tcl
export POST_GLOBAL_PLACE_TCL         = flow/spare_insert.tcl
export POST_DETAIL_PLACE_TCL         = flow/supply_connect.tcl

export PLACE_DENSITY          = 0.62
export GPL_TIMING_DRIVEN      = 1
export GPL_ROUTABILITY_DRIVEN = 1

# ----------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------

# Setup is repaired to 5 ps over the estimates, which came out 1.5 ps
# above the extracted design's worst path (flow runs 14 and 16). A scan
# link, from one flop's QN to the next SI on the same clock leaf, is
# repaired to a hold margin of its own, and every other endpoint to
# HOLD_SLACK_MARGIN. The specification derives both, section 11.10.
export SETUP_SLACK_MARGIN     = 5
export HOLD_SLACK_MARGIN      = 15
export SCAN_HOLD_SLACK_MARGIN = 10
export TNS_END_PERCENT        = 100

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

export PRE_CTS_TCL  = flow/clock_tree.tcl
export POST_CTS_TCL = flow/cts_repair.tcl

# The stock repair would run on placement's port budgets. cts_repair.tcl
# sources this SDC again once the tree is built and repairs after it.
export SKIP_CTS_REPAIR_TIMING = 1
export FLOW_SDC               = flow/constraints/func.sdc

# LVT buffers only, stronger towards the root. Gated subtrees are
# balanced by level against the free ones. The tree builder also uses the
# root buffer along the H-tree's upper levels, and with the spares placed
# it rounded one level of clk_core's H-tree to 8 um and put 110 BUFx24
# there instead of 46, 0.44 mW more (flow run 20). BUFx12f at the root
# gives the tree 0.3 mW less than release 1.1's at the tree step and at
# global routing, with less insertion delay.
export CTS_ARGS = -sink_clustering_enable -balance_levels -repair_clock_nets \
    -buf_list "BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L" \
    -root_buf BUFx12f_ASAP7_75t_L

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

export PRE_GLOBAL_ROUTE_TCL = flow/route_layers.tcl

# ----------------------------------------------------------------------
# Repair after routing
# ----------------------------------------------------------------------

# Hold margin on the extracted design at FF, the setup slack at SS below
# which the stage refuses a repair, and the most endpoints that the stage
# may repair before it stops the build
export ECO_HOLD_SLACK_MARGIN   = 6
export ECO_HOLD_SETUP_MARGIN   = 5
export ECO_HOLD_ENDPOINT_LIMIT = 40

# ----------------------------------------------------------------------
# Final report
# ----------------------------------------------------------------------

export PRE_FINAL_REPORT_TCL = flow/final_rc.tcl

# ----------------------------------------------------------------------
# Stage inputs that the stock rules do not list
# ----------------------------------------------------------------------

FLOW_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)

$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil: build/kit/asap7.stamp $(SYNTH_CANONICALIZE_TCL)
$(FLOW_RESULTS)/2_1_floorplan.odb: $(PRE_FLOORPLAN_TCL) $(POST_FLOORPLAN_TCL)
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb: $(POST_GLOBAL_PLACE_SKIP_IO_TCL) flow/pins.tcl flow/scan_stitch.tcl
$(FLOW_RESULTS)/3_3_place_gp.odb: $(POST_GLOBAL_PLACE_TCL) flow/spare_plan.tcl
$(FLOW_RESULTS)/3_5_place_dp.odb: $(POST_DETAIL_PLACE_TCL) flow/spare_plan.tcl
$(FLOW_RESULTS)/4_1_cts.odb: $(PRE_CTS_TCL) $(POST_CTS_TCL) flow/clock_join.tcl flow/scan_order.tcl flow/vt_share.tcl $(FLOW_SDC)
$(FLOW_RESULTS)/5_1_grt.odb: $(PRE_GLOBAL_ROUTE_TCL)

# Settings that each step reads, kept in a record per step
include flow/stage_settings.mk
