# ----------------------------------------------------------------------
# Makefile : pcs_rx build, checks and sign-off
# ----------------------------------------------------------------------

SHELL    := /bin/bash
THREADS  ?= 8
PYTHON   ?= python3
SIGNOFF  ?= signoff
SIGNOFF_JOBS ?= 8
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

test: check-model check-fourstate check-divclk check-divclk-bad ci-bench place check-floorplan early

# The early check reads the placed database after scan stitching, since
# the scan_out bounds of func.sdc match paths only once chains exist
early: scan
	$(SIGNOFF) run signoff/pcs_rx.toml -j $(SIGNOFF_JOBS) --out $(BUILD)/signoff/early --early $(FLOW_RESULTS)/scan.odb

# ======================================================================
# Sign-off
# ======================================================================

# Every stage from a clean checkout to the GDS and the hand-off views,
# then the whole sign-off run and the own checks on the final database.
# Each check runs even when another fails, and the target fails if any
# of them did.
signoff: gds views
	$(MAKE) -k signoff-run scan-check clock-report crossing-report crossing-report-test \
	    check-views check-floorplan-routed check-slvt check-fourstate check-fourstate-final check-divclk-netlist

signoff-run:
	$(SIGNOFF) run signoff/pcs_rx.toml

check-fourstate-final: $(FLOW_RESULTS)/final.odb
	$(MAKE) check-fourstate FOURSTATE_NETLIST=$(FLOW_RESULTS)/final.v

clean:
	rm -rf $(BUILD)/pcs_rx $(BUILD)/signoff
