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
KIT_DIGEST := build/kit/asap7.sha256

# The digest covers every file of the source platform and the set-up
# script, and is rewritten only when one of them changes.
$(KIT_DIGEST): FORCE
	@mkdir -p $(dir $@)
	@{ ( cd $(KIT_SOURCE) && find . -type f -print0 | LC_ALL=C sort -z | xargs -0 sha256sum ); \
	   sha256sum flow/kit_setup.tcl; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(KIT_STAMP): $(KIT_DIGEST)
	tclsh flow/kit_setup.tcl $(KIT_SOURCE) $(KIT_DIR)
	cp $(KIT_DIGEST) $@

.PHONY: kit
kit: $(KIT_STAMP)

# ----------------------------------------------------------------------
# Flow
# ----------------------------------------------------------------------

FLOW_WORK    := build/flow
FLOW_RESULTS := $(FLOW_WORK)/results/asap7/rkm_mover/base
FLOW_REPORTS := $(FLOW_WORK)/reports/asap7/rkm_mover/base

# The platform sets its own list, so the flop without a scan twin is
# barred here on the command line.
DONT_USE := *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4_ASAP7*

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
       DESIGN_CONFIG=flow/config.mk WORK_HOME=$(FLOW_WORK) \
       NUM_CORES=$(NUM_CORES) DONT_USE_CELLS='$(DONT_USE)'

.PHONY: synth floorplan place
synth: $(KIT_STAMP)
	$(ORFS) synth
floorplan: $(KIT_STAMP)
	$(ORFS) floorplan
place: $(KIT_STAMP)
	$(ORFS) place

# ORFS's own targets, for example make orfs-gui_floorplan
orfs-%: $(KIT_STAMP)
	$(ORFS) $*

.PHONY: FORCE
FORCE:

.PHONY: clean-flow
clean-flow:
	rm -rf $(FLOW_WORK)
