# ----------------------------------------------------------------------
# Makefile    Build, flow and checks of rkm_mover
# ----------------------------------------------------------------------

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
NUM_CORES ?= 8

# Yosys's ABC hangs with a long TMPDIR where TERM is unset
export TMPDIR := /tmp

.PHONY: all
all: place

# ----------------------------------------------------------------------
# Kit
# ----------------------------------------------------------------------

KIT_SOURCE := $(FLOW_HOME)/platforms/asap7
KIT_DIR    := build/kit/asap7
KIT_STAMP  := build/kit/asap7.stamp

# The stamp holds a digest of every file of the source platform and of the
# set-up script. It is rewritten, and the kit set up again, only when that
# digest changes or the kit is missing, so later stages rebuild on content.
$(KIT_STAMP): FORCE
	@mkdir -p $(dir $@)
	@{ ( cd $(KIT_SOURCE) && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum ); \
	   sha256sum flow/kit_setup.tcl; } > $@.new
	@if [ -f $(KIT_DIR)/config.mk ] && cmp -s $@.new $@; then \
	    rm $@.new; \
	else \
	    tclsh flow/kit_setup.tcl $(KIT_SOURCE) $(KIT_DIR) && mv $@.new $@; \
	fi

.PHONY: kit
kit: $(KIT_STAMP)

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

FLOW_WORK    := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rkm_mover/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/rkm_mover/base
STEP_RECORDS := $(FLOW_WORK)/settings

# The platform sets its own list, so the flop without a scan twin is
# barred here on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

# Inputs of the flow's stages, dated by content before every stage, so a
# checkout or an undone edit does not start the flow again from synthesis
FLOW_INPUTS = $(wildcard rtl/*.sv flow/*.tcl flow/*.mk flow/constraints/*.sdc)
RESTAMP     = scripts/restamp.sh build/stamps/flow_inputs.txt $(FLOW_INPUTS)

ORFS = $(RESTAMP) && $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

# Records of the settings each step reads. Only ORFS reads config.mk, so
# it writes them (flow/stage_settings.mk).
$(STEP_RECORDS)/%.txt:
	$(ORFS) $@

# ABC maps to LVT alone. SLVT comes in later, from timing repair, only
# where a path misses, which keeps its share well under the 28% cap.
SYNTH_DONT_USE := $(DONT_USE) *_ASAP7_75t_SL

.PHONY: synth floorplan place
synth: $(KIT_STAMP)
	$(ORFS) DONT_USE_CELLS='$(SYNTH_DONT_USE)' synth
floorplan: synth
	$(ORFS) floorplan
place: synth
	$(ORFS) place

PLACED_DB := $(FLOW_RESULTS)/3_place.odb
ROUTED_DB := $(FLOW_RESULTS)/6_final.odb

# ----------------------------------------------------------------------
# Clock tree, routing and finish
# ----------------------------------------------------------------------

.PHONY: cts route finish
cts: place
	$(ORFS) cts
route: cts
	$(ORFS) route
finish: route
	$(ORFS) finish
OPENROAD  := openroad -exit -no_init -threads $(NUM_CORES)

# ----------------------------------------------------------------------
# Electrical repair on the routed design
# ----------------------------------------------------------------------

ECO_RESULTS := $(FLOW_WORK)/results/asap7/rkm_mover/eco
ECO_GDS     := $(ECO_RESULTS)/6_final.gds
FINAL_DB    := $(ECO_RESULTS)/6_final.odb

# The ECO's scripts and the files they source or run
ECO_SCRIPTS := flow/eco_nets.tcl flow/eco_route.tcl flow/eco_extract.tcl flow/eco_check.tcl \
               flow/wire_decode.tcl flow/final_rc.tcl flow/route_layers.tcl

# Settings read by the ECO's two stages, by its final report and by its
# GDS merge
ECO_RECORDS := $(STEP_RECORDS)/6_0_eco.txt $(STEP_RECORDS)/6_0_hold.txt \
               $(STEP_RECORDS)/6_report.txt $(STEP_RECORDS)/6_1_merged.txt

.PHONY: eco
eco: finish
	$(ORFS) $(ECO_RECORDS) && $(MAKE) --no-print-directory $(ECO_GDS)

# Slew and load repair on both corners, then hold repair at FF, each
# routing only the nets that it changed
$(ECO_RESULTS)/6_1_slew.odb: $(ROUTED_DB) $(STEP_RECORDS)/6_0_eco.txt flow/eco_repair.tcl $(ECO_SCRIPTS)
	$(ORFS) FLOW_VARIANT=eco ECO_BASE=$(FLOW_RESULTS) run RUN_SCRIPT=flow/eco_repair.tcl RUN_LOG_NAME_STEM=6_0_eco

$(ECO_RESULTS)/6_1_fill.odb: $(ECO_RESULTS)/6_1_slew.odb $(STEP_RECORDS)/6_0_hold.txt flow/eco_hold.tcl $(ECO_SCRIPTS) \
                             flow/corner_libs.tcl flow/constraints/func.sdc
	$(ORFS) FLOW_VARIANT=eco ECO_BASE=$(FLOW_RESULTS) run RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_hold

$(ECO_GDS): $(ECO_RESULTS)/6_1_fill.odb $(STEP_RECORDS)/6_report.txt $(STEP_RECORDS)/6_1_merged.txt flow/final_rc.tcl
	$(ORFS) FLOW_VARIANT=eco do-6_report do-gds

# The hold stage must refuse its repair with the setup margin at 500 ps.
# The hold margin goes up to 10 ps, since a layout that meets 6 ps leaves
# the stage nothing to buffer, and the grep fails where it found nothing,
# so the case cannot pass without a refusal.
ECO_REFUSAL := build/eco_refusal

.PHONY: eco-hold-refusal
eco-hold-refusal: $(ECO_RESULTS)/6_1_slew.odb
	rm -rf $(ECO_REFUSAL) && mkdir -p $(ECO_REFUSAL)/results/asap7/rkm_mover/eco
	cp $< $(ECO_REFUSAL)/results/asap7/rkm_mover/eco/
	! $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk \
	  WORK_HOME=$(ECO_REFUSAL) NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)' FLOW_VARIANT=eco \
	  ECO_BASE=$(FLOW_RESULTS) ECO_HOLD_SLACK_MARGIN=10 ECO_HOLD_SETUP_MARGIN=500 run RUN_SCRIPT=flow/eco_hold.tcl RUN_LOG_NAME_STEM=6_0_hold
	grep 'eco_hold: hold repair refused' $(ECO_REFUSAL)/logs/asap7/rkm_mover/eco/6_0_hold.log

# ----------------------------------------------------------------------
# Checks and reports of the placed design
# ----------------------------------------------------------------------

# Constraints that match nothing, unconstrained endpoints, illegal macros
# and loose supplies
.PHONY: place-check
place-check: place
	CHECK_DB=$(PLACED_DB) CHECK_SDC=flow/constraints/func.sdc \
	  $(OPENROAD) flow/check_place.tcl 2>&1 | tee $(FLOW_REPORTS)/place_check.log

# Outline, keep-out, utilization, macros, pins, layers, withdrawn RAM
.PHONY: floorplan-check
floorplan-check: place
	CHECK_DB=$(PLACED_DB) CHECK_UTIL=53 \
	  CHECK_NETLISTS="$$(ls $(FLOW_RESULTS)/*.v)" \
	  CHECK_DATABASES="$$(ls $(FLOW_RESULTS)/*.odb | grep -v -x $(PLACED_DB))" \
	  $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(FLOW_REPORTS)/floorplan_check.log

# The two checks above, each seen failing on the bad inputs under
# tests/cases and passing on the placed database, and the wire rules
# the same way on the final database once it exists
.PHONY: check-faults
check-faults: place
	tclsh scripts/check_faults.tcl $(PLACED_DB) build/checks $(wildcard $(FINAL_DB))

.PHONY: place-report
place-report: place
	REPORT_DB=$(PLACED_DB) REPORT_SDC=flow/constraints/func.sdc \
	  REPORT_OUT=$(FLOW_REPORTS)/place_timing.rpt $(OPENROAD) flow/report_place.tcl

# Small picture of the placed design, drawn without a display
.PHONY: picture
picture: place
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(PLACED_DB) PICTURE_PNG=$(FLOW_WORK)/placed.png \
	  $(OPENROAD) flow/picture.tcl

# ----------------------------------------------------------------------
# Checks and reports of the finished design
# ----------------------------------------------------------------------

FINAL_SPEF    := $(ECO_RESULTS)/6_final.spef
FINAL_NETLIST := $(ECO_RESULTS)/6_final.v

# Outline, keep-out, pins, macros, signal layers and the withdrawn RAM on
# the routed database; utilization is judged at placement above
.PHONY: final-floorplan-check
final-floorplan-check: eco
	CHECK_DB=$(FINAL_DB) CHECK_UTIL= \
	  CHECK_NETLISTS="$$(ls $(FLOW_RESULTS)/*.v $(ECO_RESULTS)/*.v)" \
	  CHECK_DATABASES="$$(ls $(FLOW_RESULTS)/*.odb $(ECO_RESULTS)/*.odb | grep -v -x $(FINAL_DB))" \
	  $(OPENROAD) scripts/floorplan_check.tcl 2>&1 | tee $(FLOW_REPORTS)/final_floorplan_check.log

# Insertion, skew at the port registers, macro clock pins and hold buffers
.PHONY: clock-report
clock-report: eco
	for corner in SS FF; do \
	  REPORT_DB=$(FINAL_DB) REPORT_SPEF=$(FINAL_SPEF) REPORT_CORNER=$$corner \
	    REPORT_OUT=$(FLOW_REPORTS)/clock_$$corner.rpt $(OPENROAD) flow/report_clock.tcl || exit 1; \
	done

# Hold buffers by the path they fix: ports, macros, scan, functional
.PHONY: hold-report
hold-report: eco
	REPORT_DB=$(FINAL_DB) REPORT_OUT=$(FLOW_REPORTS)/hold_buffers.rpt $(OPENROAD) flow/report_hold_buffers.tcl

# Flip-flops whose D has a path from a flip-flop of the other clock
.PHONY: crossing-count
crossing-count: eco
	REPORT_DB=$(FINAL_DB) REPORT_OUT=$(FLOW_REPORTS)/crossings.rpt $(OPENROAD) scripts/crossing_count.tcl

# Hold slack of the tree step's estimate against the extracted design, by
# class. It reads the databases as they are and starts no flow stage.
HOLD_ESTIMATE_DB    ?= $(FLOW_RESULTS)/4_1_cts.odb
HOLD_ESTIMATE_SDC   ?= $(FLOW_RESULTS)/4_cts.sdc
HOLD_EXTRACTED_DB   ?= $(FINAL_DB)
HOLD_EXTRACTED_SPEF ?= $(FINAL_SPEF)
HOLD_ESTIMATE_DIR   ?= $(FLOW_REPORTS)/hold_estimate

.PHONY: hold-estimate
hold-estimate:
	rm -rf $(HOLD_ESTIMATE_DIR) && mkdir -p $(HOLD_ESTIMATE_DIR)
	for session in extracted_free extracted_func extracted_shift estimate_ff estimate_both estimate_flow; do \
	  case $$session in estimate_*) db=$(HOLD_ESTIMATE_DB) ;; *) db=$(HOLD_EXTRACTED_DB) ;; esac; \
	  HOLD_SESSION=$$session HOLD_DB=$$db HOLD_SPEF=$(HOLD_EXTRACTED_SPEF) HOLD_SDC=$(HOLD_ESTIMATE_SDC) \
	    HOLD_DIR=$(HOLD_ESTIMATE_DIR) $(OPENROAD) scripts/hold_estimate.tcl > $(HOLD_ESTIMATE_DIR)/$$session.log 2>&1 \
	    || { tail -n 5 $(HOLD_ESTIMATE_DIR)/$$session.log; exit 1; }; \
	  grep '^hold_estimate:' $(HOLD_ESTIMATE_DIR)/$$session.log; \
	done
	tclsh scripts/hold_estimate_tables.tcl $(HOLD_ESTIMATE_DIR)

# Spare groups of the final database against the plan and the placed
# database, and the check failing on each bad input
SPARE_SHARE    := 1.5 3.0
SPARE_DISTANCE := 50 55

.PHONY: spare-check
spare-check: eco
	CHECK_DB=$(FINAL_DB) CHECK_PLACED_DB=$(PLACED_DB) CHECK_SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt \
	  CHECK_SPARE_SHARE="$(SPARE_SHARE)" CHECK_SPARE_DISTANCE="$(SPARE_DISTANCE)" \
	  $(OPENROAD) scripts/spare_check.tcl 2>&1 | tee $(FLOW_REPORTS)/spare_check.log
	CHECK_SPARE_SHARE="$(SPARE_SHARE)" CHECK_SPARE_DISTANCE="$(SPARE_DISTANCE)" \
	  tclsh scripts/spare_faults.tcl $(FINAL_DB) $(PLACED_DB) $(FLOW_RESULTS)/scan_chains.txt build/spare_faults

# SLVT share against the specification's 28%
.PHONY: vt-check
vt-check: eco
	CHECK_DB=$(FINAL_DB) CHECK_SLVT_LIMIT=28 $(OPENROAD) scripts/vt_check.tcl 2>&1 | tee $(FLOW_REPORTS)/vt_check.log

# Shift through every chain of the final netlist, and the same with two
# links swapped, which must fail
.PHONY: final-scan-sim
final-scan-sim: eco
	$(MAKE) --no-print-directory scan-sim scan-sim-swapped SCAN_WORK=build/scan_final \
	  SCAN_NETLIST=$(FINAL_NETLIST) SCAN_CHAINS=$(FLOW_RESULTS)/scan_chains.txt

# No control output unknown after reset, and the unreset copy must fail
.PHONY: four-state
four-state:
	$(MAKE) --no-print-directory four-state-sim four-state-sim-unreset

# Demand at every macro pin edge from the global route's guides
.PHONY: congestion-report
congestion-report: route
	python3 scripts/pin_edge_congestion.py --guide $(FLOW_RESULTS)/route.guide \
	  --db $(FLOW_RESULTS)/5_1_grt.odb --work build/congestion | tee $(FLOW_REPORTS)/pin_edge_congestion.rpt

# ----------------------------------------------------------------------
# Formal
# ----------------------------------------------------------------------

FORMAL_WORK := build/formal

# The surviving mutant of the response load proved equal to the design at
# the AHB outputs for every master, and two bad inputs that must fail: a
# load one cycle late, and the surviving mutant behind core accesses long
# enough to outlast a fabric reset
.PHONY: prove-response
prove-response:
	formal/make_mutant.sh tests/cases/response_proof/inverted_load.sed $(FORMAL_WORK)/inverted/rkm_ahb_regs_mutant.sv
	formal/make_mutant.sh tests/cases/response_proof/late_load.sed $(FORMAL_WORK)/late/rkm_ahb_regs_mutant.sv
	cd formal && sby -f -j 2 --prefix ../$(FORMAL_WORK)/response rkm_response.sby inverted late slow

OWN_CHECKS := congestion-report floorplan-check final-floorplan-check clock-report hold-report crossing-count \
              vt-check spare-check final-scan-sim four-state prove-response check-faults eco-hold-refusal handoff-check

# ----------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------

HANDOFF_DIR   := build/handoff
HANDOFF_STAMP := build/stamps/handoff

.PHONY: handoff
handoff: eco
	$(RESTAMP) && $(MAKE) --no-print-directory $(HANDOFF_STAMP)

# Constraints first, since the Liberty views are written from the
# resolved functional ones. One session a mode and one a corner, so that
# no late and early pair of Liberty views mixes the corners.
$(HANDOFF_STAMP): $(ECO_GDS) flow/handoff.tcl flow/handoff_sdc.tcl flow/corner_libs.tcl flow/constraints/func.sdc flow/constraints/shift.sdc \
                  flow/spare_list.tcl flow/spare_plan.tcl
	rm -rf $(HANDOFF_DIR) && mkdir -p $(HANDOFF_DIR) $(dir $@)
	for mode in func shift; do \
	  HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(FINAL_SPEF) HANDOFF_MODE=$$mode SIGNOFF_MODE=$$mode HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD) flow/handoff_sdc.tcl || exit 1; \
	done
	for corner in SS FF; do \
	  HANDOFF_DB=$(FINAL_DB) HANDOFF_SPEF=$(FINAL_SPEF) HANDOFF_CORNER=$$corner HANDOFF_DIR=$(HANDOFF_DIR) \
	    $(OPENROAD) flow/handoff.tcl || exit 1; \
	done
	cp $(ECO_GDS) $(HANDOFF_DIR)/rkm_mover.gds
	cp $(FINAL_NETLIST) $(HANDOFF_DIR)/rkm_mover.v
	cp $(FINAL_SPEF) $(HANDOFF_DIR)/rkm_mover.spef
	HANDOFF_DB=$(FINAL_DB) HANDOFF_SPARES=$(HANDOFF_DIR)/rkm_mover_spares.txt $(OPENROAD) flow/spare_list.tcl
	touch $@

# The views read back in fresh sessions, both Liberty views of each corner
# against the netlist's own timing at SS and at FF, the chip context of
# each corner with and without derates, which writes the hold margins of
# the inputs beside the views (rkm_mover_ss_hold_margins.txt and
# rkm_mover_ff_hold_margins.txt), and then bad copies of the views, each of
# which must fail
.PHONY: handoff-check
handoff-check: handoff
	for run in SS:func FF:func SS:shift; do \
	  CHECK_DIR=$(HANDOFF_DIR) CHECK_CORNER=$${run%:*} CHECK_MODE=$${run#*:} \
	    $(OPENROAD) scripts/handoff_check.tcl 2>&1 | tee build/handoff_check_$${run/:/_}.log || exit 1; \
	done
	tclsh scripts/handoff_faults.tcl $(HANDOFF_DIR) build/handoff_faults

# Clock nets of the routed design, for the README
.PHONY: routed-picture
routed-picture: eco
	QT_QPA_PLATFORM=offscreen PICTURE_DB=$(FINAL_DB) PICTURE_PNG=$(FLOW_WORK)/routed_clocks.png PICTURE_CLOCKS=1 \
	  $(OPENROAD) flow/picture.tcl

# ----------------------------------------------------------------------
# Sign-off runs
# ----------------------------------------------------------------------

SIGNOFF_CONFIG := signoff/rkm_mover.toml

.PHONY: signoff-ci
signoff-ci:
	signoff run $(SIGNOFF_CONFIG) -j $(NUM_CORES) --only lock,design,bench,mutants,coverage --out build/signoff_ci

# The whole sign-off, the hand-off views and the own checks on the
# finished design. Every step runs even when an earlier one fails; the
# target fails after them. The rtl check alone reads the design into
# 19 GB, so sign-off runs fewer checks at once than the flow has threads.
# SIGNOFF_ARGS=--record renews runs/signoff.csv after a change that
# moves the figures.
SIGNOFF_JOBS ?= 4
SIGNOFF_ARGS ?=

.PHONY: signoff
signoff: eco
	status=0; \
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS) --out build/signoff_full || status=1; \
	for check in handoff $(OWN_CHECKS); do \
	  $(MAKE) --no-print-directory $$check || { echo "OWN CHECK FAIL: $$check"; status=1; }; \
	done; \
	exit $$status

.PHONY: early
early: place
	signoff run $(SIGNOFF_CONFIG) --early $(PLACED_DB) --out build/signoff_early

# The landing's test: sign-off's quick groups, the flow through placement
# with its own checks, the early sign-off and the floorplan targets
.PHONY: ci
ci: signoff-ci place place-check early floorplan-check

include scripts/scan/scan.mk

# ORFS's own targets, for example make orfs-gui_floorplan
orfs-%: $(KIT_STAMP)
	$(ORFS) $*

.PHONY: FORCE
FORCE:

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)
