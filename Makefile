# ----------------------------------------------------------------------
# Makefile : pcs_rx build, checks and sign-off
# ----------------------------------------------------------------------

SHELL    := /bin/bash
THREADS  ?= 8
PYTHON   ?= python3
SIGNOFF  ?= signoff
SIGNOFF_JOBS ?= 6
BUILD    := build

export THREADS

.PHONY: all test ci-bench early check-model model vectors signoff signoff-run check-fourstate-final clean

all: place

# ======================================================================
# Fragments
# ======================================================================

include flow/flow.mk
include model/model.mk
include model/murphi/murphi.mk
include flow/views.mk
include scripts/checks.mk
include tb/divided_clock.mk
include scripts/crossing.mk

# ======================================================================
# Function checks
# ======================================================================

ci-bench:
	$(SIGNOFF) run signoff/pcs_rx.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/ci-bench --only lock,design,bench,mutants,coverage

# ======================================================================
# CI entry point
# ======================================================================

test: check-eco-summary check-model check-fourstate check-divclk check-divclk-bad ci-bench place check-floorplan check-floorplan-bad early

# The early check needs scan chains, since the scan_out bounds of
# func.sdc match paths only once chains exist. The chains are stitched
# on the globally placed database in a folder of its own, where the scan
# stage takes it for its usual input, so that CI skips detailed
# placement and repair.
EARLY_RESULTS := $(FLOW_RESULTS)/early

$(EARLY_RESULTS)/scan.odb: $(FLOW_RESULTS)/place.odb $(FLOW_STAMPS)/scan.sha
	@mkdir -p $(EARLY_RESULTS)
	ln -sfn ../place.odb $(EARLY_RESULTS)/repair.odb
	$(call flow_run,env FLOW_RESULTS=$(EARLY_RESULTS) $(FLOW_OPENROAD) flow/scan.tcl,scan_early)
	@grep -E "^scan chains" $(FLOW_RESULTS)/logs/scan_early.log

early: $(EARLY_RESULTS)/scan.odb
	$(SIGNOFF) run signoff/pcs_rx.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early --early $(EARLY_RESULTS)/scan.odb

# ======================================================================
# Sign-off
# ======================================================================

# Every stage from a clean checkout to the GDS and the hand-off views,
# then the whole sign-off run and the own checks on the final database.
# Each check runs even when another fails, and the target fails if any
# of them did. The checks run beside the sign-off run, which takes
# SIGNOFF_JOBS cores, since most of them are single-threaded timing.
SIGNOFF_CHECK_JOBS ?= 3
signoff: gds views
	$(MAKE) -k -j$(SIGNOFF_CHECK_JOBS) signoff-run scan-check clock-report crossing-report crossing-report-test \
	    check-views check-floorplan-routed check-slvt check-fourstate check-fourstate-final check-divclk-netlist

# The whole run writes its figures to runs/signoff.csv
SIGNOFF_RECORD ?= --record
signoff-run:
	$(SIGNOFF) run signoff/pcs_rx.toml -D results=$(FLOW_RESULTS) -j $(SIGNOFF_JOBS) $(SIGNOFF_RECORD)

check-fourstate-final: $(FLOW_RESULTS)/final.odb
	$(MAKE) check-fourstate FOURSTATE_NETLIST=$(FLOW_RESULTS)/final.v

clean:
	rm -rf $(BUILD)/pcs_rx $(BUILD)/signoff
