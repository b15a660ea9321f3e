# ----------------------------------------------------------------------
# stage_settings.mk    Settings that each flow step reads, as its input
# ----------------------------------------------------------------------
# Included at the end of config.mk. Each step depends on a record of the
# values of the variables that its ORFS script and the project's hooks
# read. A record is written again only when one of its values changes, so
# an edit of config.mk starts again only the steps that read what changed.

STEP_RECORDS = $(WORK_HOME)/settings
FLOW_LOGS    = $(WORK_HOME)/logs/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)

# Work folders, tools and the thread count are left out, and so are the
# variables that ORFS unsets at the start of a stage because its
# variables.yaml gives them to other stages only.

# Read by every OpenROAD step in load.tcl and read_liberty.tcl
LOAD_SETTINGS                     = ADDITIONAL_LEFS CORNERS DESIGN_NAME FAST_LIB_FILES \
                                    KEEP_VARS LAYER_PARASITICS_FILE LIB_FILES LIB_MODEL \
                                    OPENROAD_HIERARCHICAL PLATFORM_DIR PLATFORM_TCL \
                                    SC_LEF SLOW_LIB_FILES SWAP_ARITH_OPERATORS \
                                    SYNTH_WRAPPED_OPERATORS TECH_LEF \
                                    WRITE_ODB_AND_SDC_EACH_STAGE

# ----------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------

SETTINGS_clock_period             = ABC_CLOCK_PERIOD_IN_PS

# The Makefile gives synthesis its own DONT_USE_CELLS, while later calls
# check these steps with the list of the other steps, so it is left out.
SETTINGS_1_1_yosys_canonicalize   = ABC_AREA ABC_DRIVER_CELL ABC_LOAD_IN_FF \
                                    ADDITIONAL_LIBS CACHED_REPORTS CLKGATE_MAP_FILE \
                                    DESIGN_NAME KEEP_VARS LIB_FILES SDC_FILE \
                                    SYNTH_BLACKBOXES SYNTH_CANONICALIZE_TCL \
                                    SYNTH_HDL_FRONTEND SYNTH_NETLIST_FILES \
                                    SYNTH_REPEATABLE_BUILD SYNTH_SLANG_ARGS \
                                    UNSET_ABC9_BOX_CELLS VERILOG_DEFINES VERILOG_FILES \
                                    VERILOG_INCLUDE_DIRS VERILOG_TOP_PARAMS YOSYS_FLAGS

SETTINGS_1_2_yosys                = ABC_AREA ABC_DRIVER_CELL ABC_LOAD_IN_FF \
                                    ADDER_MAP_FILE ADDITIONAL_LIBS CACHED_REPORTS \
                                    CLKGATE_MAP_FILE DESIGN_NAME DFF_LIB_FILE \
                                    DFF_MAP_FILE KEEP_VARS LATCH_MAP_FILE LIB_FILES \
                                    MIN_BUF_CELL_AND_PORTS SDC_FILE SWAP_ARITH_OPERATORS \
                                    SYNTH_ARGS SYNTH_BLACKBOXES SYNTH_GUT \
                                    SYNTH_HDL_FRONTEND SYNTH_HIERARCHICAL \
                                    SYNTH_HIER_SEPARATOR SYNTH_INSBUF \
                                    SYNTH_KEEP_MOCKED_MEMORIES SYNTH_KEEP_MODULES \
                                    SYNTH_MEMORY_MAX_BITS SYNTH_MINIMUM_KEEP_SIZE \
                                    SYNTH_MOCK_LARGE_MEMORIES SYNTH_NETLIST_FILES \
                                    SYNTH_OPERATIONS_ARGS SYNTH_OPT_HIER \
                                    SYNTH_RETIME_MODULES SYNTH_SLANG_ARGS \
                                    SYNTH_WRAPPED_OPERATORS TIEHI_CELL_AND_PORT \
                                    TIELO_CELL_AND_PORT UNSET_ABC9_BOX_CELLS \
                                    VERILOG_DEFINES VERILOG_FILES VERILOG_INCLUDE_DIRS \
                                    VERILOG_TOP_PARAMS YOSYS_FLAGS

# SIGNOFF_MODE is read by func.sdc, through the copy in 1_2_yosys.sdc
SETTINGS_1_synth                  = $(LOAD_SETTINGS) POST_SYNTH_TCL PRE_SYNTH_TCL \
                                    SIGNOFF_MODE

# ----------------------------------------------------------------------
# Floorplan
# ----------------------------------------------------------------------

# The floorplan's repair_timing runs with -setup only, which parses
# -hold_margin but leaves it unused, so HOLD_SLACK_MARGIN is left out.
SETTINGS_2_1_floorplan            = $(LOAD_SETTINGS) ADDITIONAL_SITES CORE_AREA \
                                    CORE_ASPECT_RATIO CORE_MARGIN CORE_UTILIZATION \
                                    DIE_AREA FASTROUTE_TCL FLOORPLAN_DEF FOOTPRINT \
                                    FOOTPRINT_TCL IO_CONSTRAINTS MAKE_TRACKS \
                                    MATCH_CELL_FOOTPRINT MAX_ROUTING_LAYER \
                                    MIN_CLK_ROUTING_LAYER MIN_ROUTING_LAYER PLACE_SITE \
                                    POST_FLOORPLAN_TCL PRE_FLOORPLAN_TCL \
                                    REMOVE_ABC_BUFFERS ROUTING_LAYER_ADJUSTMENT \
                                    SETUP_MOVE_SEQUENCE SETUP_SLACK_MARGIN SIG_MAP_FILE \
                                    SKIP_BUFFER_REMOVAL SKIP_CRIT_VT_SWAP \
                                    SKIP_GATE_CLONING SKIP_LAST_GASP SKIP_PIN_SWAP \
                                    SKIP_REPAIR_TIE_FANOUT SKIP_REPORT_METRICS \
                                    SKIP_VT_SWAP TAP_CELL_NAME TARGET_UTILIZATION \
                                    TIEHI_CELL_AND_PORT TIELO_CELL_AND_PORT \
                                    TIE_SEPARATION TNS_END_PERCENT

SETTINGS_2_2_floorplan_macro      = $(LOAD_SETTINGS) CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
                                    MACRO_BLOCKAGE_HALO MACRO_PLACEMENT_TCL \
                                    MACRO_PLACE_HALO MACRO_WRAPPERS PLACE_DENSITY \
                                    PLACE_DENSITY_LB_ADDON POST_MACRO_PLACE_TCL \
                                    PRE_MACRO_PLACE_TCL RTLMP_AREA_WT RTLMP_ARGS \
                                    RTLMP_BLOCKAGE_FILE RTLMP_BOUNDARY_WT RTLMP_FENCE_LX \
                                    RTLMP_FENCE_LY RTLMP_FENCE_UX RTLMP_FENCE_UY \
                                    RTLMP_MAX_INST RTLMP_MAX_LEVEL RTLMP_MAX_MACRO \
                                    RTLMP_MIN_AR RTLMP_MIN_INST RTLMP_MIN_MACRO \
                                    RTLMP_NOTCH_WT RTLMP_OUTLINE_WT RTLMP_RPT_DIR \
                                    RTLMP_RPT_FILE RTLMP_WIRELENGTH_WT

SETTINGS_2_3_floorplan_tapcell    = $(LOAD_SETTINGS) MACRO_ROWS_HALO_X MACRO_ROWS_HALO_Y \
                                    POST_TAPCELL_TCL PRE_TAPCELL_TCL TAPCELL_TCL \
                                    TAP_CELL_NAME

SETTINGS_2_4_floorplan_pdn        = $(LOAD_SETTINGS) PDN_TCL POST_PDN_TCL PRE_PDN_TCL

# ----------------------------------------------------------------------
# Placement
# ----------------------------------------------------------------------

SETTINGS_3_1_place_gp_skip_io     = $(LOAD_SETTINGS) CELL_PAD_IN_SITES_GLOBAL_PLACEMENT \
                                    FLOORPLAN_DEF GLOBAL_PLACEMENT_ARGS IO_PLACER_H \
                                    IO_PLACER_V PLACE_DENSITY PLACE_DENSITY_LB_ADDON \
                                    POST_GLOBAL_PLACE_SKIP_IO_TCL \
                                    PRE_GLOBAL_PLACE_SKIP_IO_TCL SCAN_CHAIN_LIST

SETTINGS_3_2_place_iop            = $(LOAD_SETTINGS) FLOORPLAN_DEF IO_PLACER_H \
                                    IO_PLACER_V PLACE_PINS_ARGS POST_IO_PLACEMENT_TCL \
                                    PRE_IO_PLACEMENT_TCL

SETTINGS_3_3_place_gp             = $(LOAD_SETTINGS) BUFFER_PORTS_ARGS \
                                    CELL_PAD_IN_SITES_GLOBAL_PLACEMENT CLUSTER_FLOPS \
                                    DONT_BUFFER_PORTS DONT_USE_CELLS \
                                    GLOBAL_PLACEMENT_ARGS GPL_KEEP_OVERFLOW \
                                    GPL_ROUTABILITY_DRIVEN GPL_TIMING_DRIVEN \
                                    MAX_PLACE_STEP_COEF MIN_PLACE_STEP_COEF \
                                    PLACE_DENSITY PLACE_DENSITY_LB_ADDON \
                                    POST_GLOBAL_PLACE_TCL PRE_GLOBAL_PLACE_TCL \
                                    SKIP_REPORT_METRICS

SETTINGS_3_4_place_resized        = $(LOAD_SETTINGS) CAP_MARGIN DONT_USE_CELLS \
                                    EARLY_SIZING_CAP_RATIO MATCH_CELL_FOOTPRINT \
                                    POST_RESIZE_TCL PRE_RESIZE_TCL SKIP_REPORT_METRICS \
                                    SLEW_MARGIN

SETTINGS_3_5_place_dp             = $(LOAD_SETTINGS) BALANCE_ROWS \
                                    CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
                                    DETAIL_PLACEMENT_ARGS DPO_MAX_DISPLACEMENT \
                                    ENABLE_DPO POST_DETAIL_PLACE_TCL \
                                    PRE_DETAIL_PLACE_TCL SKIP_REPORT_METRICS

# ----------------------------------------------------------------------
# Clock tree
# ----------------------------------------------------------------------

# SIGNOFF_MODE is read by func.sdc, which clock_join.tcl sources again
SETTINGS_4_1_cts                  = $(LOAD_SETTINGS) CELL_PAD_IN_SITES_DETAIL_PLACEMENT \
                                    CTS_ARGS CTS_BUF_DISTANCE CTS_BUF_LIST \
                                    CTS_CLUSTER_DIAMETER CTS_CLUSTER_SIZE CTS_LIB_NAME \
                                    CTS_SNAPSHOTS DETAILED_METRICS DONT_USE_CELLS \
                                    EQUIVALENCE_CHECK FLOW_SDC HOLD_SLACK_MARGIN \
                                    SCAN_HOLD_SLACK_MARGIN LEC_AUX_VERILOG_FILES LEC_CHECK MATCH_CELL_FOOTPRINT \
                                    POST_CTS_TCL PRE_CTS_TCL REMOVE_CELLS_FOR_EQY \
                                    REMOVE_CELLS_FOR_LEC REPORT_CLOCK_SKEW \
                                    SETUP_MOVE_SEQUENCE SETUP_SLACK_MARGIN SIGNOFF_MODE \
                                    SKIP_BUFFER_REMOVAL SKIP_CRIT_VT_SWAP \
                                    SKIP_CTS_REPAIR_TIMING SKIP_GATE_CLONING \
                                    SKIP_LAST_GASP SKIP_PIN_SWAP SKIP_REPORT_METRICS \
                                    SKIP_VT_SWAP TNS_END_PERCENT

# ----------------------------------------------------------------------
# Routing
# ----------------------------------------------------------------------

SETTINGS_5_1_grt                  = $(LOAD_SETTINGS) CAP_MARGIN \
                                    CELL_PAD_IN_SITES_DETAIL_PLACEMENT DETAILED_METRICS \
                                    DONT_USE_CELLS ENABLE_RESISTANCE_AWARE \
                                    GENERATE_ARTIFACTS_ON_FAILURE GLOBAL_ROUTE_ARGS \
                                    HOLD_SLACK_MARGIN MAX_REPAIR_ANTENNAS_ITER_GRT \
                                    POST_GLOBAL_ROUTE_TCL PRE_GLOBAL_ROUTE_TCL \
                                    RECOVER_POWER REPORT_CLOCK_SKEW SETUP_MOVE_SEQUENCE \
                                    SETUP_SLACK_MARGIN SKIP_ANTENNA_REPAIR \
                                    SKIP_BUFFER_REMOVAL SKIP_CRIT_VT_SWAP \
                                    SKIP_GATE_CLONING SKIP_INCREMENTAL_REPAIR \
                                    SKIP_LAST_GASP SKIP_PIN_SWAP SKIP_REPORT_METRICS \
                                    SKIP_VT_SWAP SLEW_MARGIN TNS_END_PERCENT \
                                    VIA_IN_PIN_MAX_LAYER VIA_IN_PIN_MIN_LAYER \
                                    dbProcessNode

SETTINGS_5_2_route                = $(LOAD_SETTINGS) DETAILED_ROUTE_ARGS \
                                    DETAILED_ROUTE_END_ITERATION DISABLE_VIA_GEN \
                                    MAX_REPAIR_ANTENNAS_ITER_DRT OR_K OR_SEED \
                                    POST_DETAIL_ROUTE_TCL PRE_DETAIL_ROUTE_TCL \
                                    REPAIR_PDN_VIA_LAYER SKIP_ANTENNA_REPAIR_POST_DRT \
                                    SKIP_DETAILED_ROUTE VIA_IN_PIN_MAX_LAYER \
                                    VIA_IN_PIN_MIN_LAYER dbProcessNode

SETTINGS_5_3_fillcell             = $(LOAD_SETTINGS) FILL_CELLS POST_FILLCELL_TCL \
                                    PRE_FILLCELL_TCL

# ----------------------------------------------------------------------
# Finish
# ----------------------------------------------------------------------

SETTINGS_6_1_fill                 = $(LOAD_SETTINGS) FILL_CONFIG POST_DENSITY_FILL_TCL \
                                    PRE_DENSITY_FILL_TCL USE_FILL

SETTINGS_6_report                 = $(LOAD_SETTINGS) GND_NETS_VOLTAGES IR_DROP_LAYER \
                                    POST_FINAL_REPORT_TCL PRE_FINAL_REPORT_TCL \
                                    PWR_NETS_VOLTAGES RCX_RULES REPORT_CLOCK_SKEW \
                                    SKIP_DETAILED_ROUTE SKIP_REPORT_METRICS

# Read by the GDS merge, a recipe of the ORFS Makefile itself
SETTINGS_6_1_merged               = ADDITIONAL_GDS ADDITIONAL_LEFS DESIGN_NAME \
                                    GDS_ALLOW_EMPTY GDS_FILES GDS_LAYER_MAP \
                                    KLAYOUT_TECH_FILE PLATFORM SC_LEF SEAL_GDS \
                                    STREAM_SYSTEM TECH_LEF WRAP_LEFS

# ----------------------------------------------------------------------
# ECO on the routed design
# ----------------------------------------------------------------------

# eco_repair.tcl and the sessions that it starts, for the Makefile's rule
SETTINGS_6_0_eco                  = ADDITIONAL_LEFS CORNERS DONT_USE_CELLS FASTROUTE_TCL \
                                    FAST_LIB_FILES FILL_CELLS LIB_FILES \
                                    MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                                    MIN_ROUTING_LAYER PLATFORM_DIR RCX_RULES SC_LEF \
                                    SLOW_LIB_FILES TECH_LEF

# eco_hold.tcl and the sessions that it starts
SETTINGS_6_0_hold                 = ADDITIONAL_LEFS DONT_USE_CELLS ECO_HOLD_ENDPOINT_LIMIT \
                                    ECO_HOLD_SETUP_MARGIN ECO_HOLD_SLACK_MARGIN FASTROUTE_TCL \
                                    FILL_CELLS FLOW_SDC MAX_ROUTING_LAYER MIN_CLK_ROUTING_LAYER \
                                    MIN_ROUTING_LAYER RCX_RULES SC_LEF TECH_LEF

# ----------------------------------------------------------------------
# Records
# ----------------------------------------------------------------------

# The values are compared when make first looks at a record, after the
# platform and the ORFS defaults have been read, hence the second
# expansion. A record whose values differ depends on FORCE and is written
# again. make -n and make -q compare the values and write nothing.
.SECONDEXPANSION:

define line_break


endef

settings_now     = $(foreach name,$(SETTINGS_$(1)),$(name) = $($(name))|)
settings_kept    = $(if $(wildcard $(STEP_RECORDS)/$(1).txt),$(subst $(line_break),| ,$(file <$(STEP_RECORDS)/$(1).txt))|)
settings_changed = $(subst x$(call settings_now,$(1)),,x$(call settings_kept,$(1)))$(subst x$(call settings_kept,$(1)),,x$(call settings_now,$(1)))
quoted           = '$(subst ','\'',$(1))'

# A missing record is dated 1970, so that results made before the records
# existed count as made with the present values and start nothing again.
$(STEP_RECORDS)/%.txt: $$(if $$(call settings_changed,$$*),FORCE)
	@mkdir -p $(@D)
	@printf '%s\n' $(foreach name,$(SETTINGS_$*),$(call quoted,$(name) = $($(name)))) > $@.new
	@if [ -f $@ ]; then \
	    echo "stage_settings: $* changed"; mv $@.new $@; \
	else \
	    echo "stage_settings: $* recorded"; touch -d @1 $@.new && mv $@.new $@; \
	fi

.PHONY: FORCE
FORCE:

# Every record written where missing or changed, without running a step
.PHONY: stage-settings
stage-settings: $(sort $(patsubst SETTINGS_%,$(STEP_RECORDS)/%.txt,$(filter SETTINGS_%,$(.VARIABLES))))

# ----------------------------------------------------------------------
# Steps and their records
# ----------------------------------------------------------------------

# A step depends on its record and on the hook scripts its settings name
step_inputs = $(STEP_RECORDS)/$(1).txt $(foreach name,$(filter %_TCL,$(SETTINGS_$(1))),$($(name)))

$(FLOW_RESULTS)/clock_period.txt:              $(call step_inputs,clock_period)
$(FLOW_RESULTS)/1_1_yosys_canonicalize.rtlil:  $(call step_inputs,1_1_yosys_canonicalize)
$(FLOW_RESULTS)/1_2_yosys.v:                   $(call step_inputs,1_2_yosys)
$(FLOW_RESULTS)/1_2_yosys.sdc:                 $(call step_inputs,1_2_yosys)
$(FLOW_RESULTS)/1_synth.odb:                   $(call step_inputs,1_synth)
$(FLOW_RESULTS)/2_1_floorplan.odb:             $(call step_inputs,2_1_floorplan)
$(FLOW_RESULTS)/2_2_floorplan_macro.odb:       $(call step_inputs,2_2_floorplan_macro)
$(FLOW_RESULTS)/2_3_floorplan_tapcell.odb:     $(call step_inputs,2_3_floorplan_tapcell)
$(FLOW_RESULTS)/2_4_floorplan_pdn.odb:         $(call step_inputs,2_4_floorplan_pdn)
$(FLOW_RESULTS)/3_1_place_gp_skip_io.odb:      $(call step_inputs,3_1_place_gp_skip_io)
$(FLOW_RESULTS)/3_2_place_iop.odb:             $(call step_inputs,3_2_place_iop)
$(FLOW_RESULTS)/3_3_place_gp.odb:              $(call step_inputs,3_3_place_gp)
$(FLOW_RESULTS)/3_4_place_resized.odb:         $(call step_inputs,3_4_place_resized)
$(FLOW_RESULTS)/3_5_place_dp.odb:              $(call step_inputs,3_5_place_dp)
$(FLOW_RESULTS)/4_1_cts.odb:                   $(call step_inputs,4_1_cts)
$(FLOW_RESULTS)/5_1_grt.odb:                   $(call step_inputs,5_1_grt)
$(FLOW_RESULTS)/5_2_route.odb:                 $(call step_inputs,5_2_route)
$(FLOW_RESULTS)/5_3_fillcell.odb:              $(call step_inputs,5_3_fillcell)
$(FLOW_RESULTS)/6_1_fill.odb:                  $(call step_inputs,6_1_fill)
$(FLOW_LOGS)/6_report.log:                     $(call step_inputs,6_report)
$(FLOW_RESULTS)/6_1_merged.gds:                $(call step_inputs,6_1_merged)
