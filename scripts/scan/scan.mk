# ----------------------------------------------------------------------
# scan.mk    Scan stitching, shift test and four-state test
# ----------------------------------------------------------------------
# make -f scripts/scan/scan.mk scan-sim

SHELL       := /usr/bin/env bash
.SHELLFLAGS := -o pipefail -c

PYTHON    ?= python3
OPENROAD  ?= openroad
SCAN_JOBS ?= 3
SCAN_WORK ?= build/scan

# A placed database before stitching, for example a copy of the flow's
# 3_1_place_gp_skip_io.odb
SCAN_SOURCE_DB ?= $(SCAN_WORK)/3_1_place_gp_skip_io.odb

# The stitched database, its netlist and its chain list
SCAN_DB      ?= $(SCAN_WORK)/stitched.odb
SCAN_NETLIST ?= $(SCAN_WORK)/stitched.v
SCAN_CHAINS  ?= $(SCAN_WORK)/scan_chains.txt

.PHONY: scan-stitch scan-netlist scan-sim scan-sim-swapped four-state-sim four-state-sim-unreset

# ----------------------------------------------------------------------
# Stitching on a copy
# ----------------------------------------------------------------------

scan-stitch:
	SCAN_DB_IN=$(SCAN_SOURCE_DB) SCAN_DB_OUT=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) SCAN_CHAIN_LIST=$(SCAN_CHAINS) \
	  $(OPENROAD) -no_init -threads $(SCAN_JOBS) -exit scripts/scan/stitch_copy.tcl

# Netlist of a database that the flow has stitched
scan-netlist:
	SCAN_DB=$(SCAN_DB) SCAN_NETLIST=$(SCAN_NETLIST) \
	  $(OPENROAD) -no_init -threads $(SCAN_JOBS) -exit scripts/scan/write_netlist.tcl

# ----------------------------------------------------------------------
# Shift test
# ----------------------------------------------------------------------

scan-sim:
	$(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK)/sim --jobs $(SCAN_JOBS)

# Two links swapped: the shift test must fail
scan-sim-swapped:
	mkdir -p $(SCAN_WORK)/swapped
	$(PYTHON) scripts/scan/swap_links.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	  --output $(SCAN_WORK)/swapped/stitched.v
	! $(PYTHON) scripts/scan_shift_sim.py --netlist $(SCAN_WORK)/swapped/stitched.v --chains $(SCAN_CHAINS) \
	  --work $(SCAN_WORK)/swapped/sim --jobs $(SCAN_JOBS)

# ----------------------------------------------------------------------
# Four-state test of the RTL
# ----------------------------------------------------------------------

four-state-sim:
	$(PYTHON) scripts/four_state_sim.py --work $(SCAN_WORK)/four_state

# A control register without reset: the four-state test must fail
four-state-sim-unreset:
	! $(PYTHON) scripts/four_state_sim.py --work $(SCAN_WORK)/four_state_unreset --unreset
