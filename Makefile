# ----------------------------------------------------------------------
# Makefile : pcs_rx build, checks and sign-off
# ----------------------------------------------------------------------

SHELL    := /bin/bash
THREADS  ?= 8
PYTHON   ?= python3
SIGNOFF  ?= signoff
BUILD    := build

export THREADS

.PHONY: all test ci-bench early check-model model vectors signoff clean

all: place

# ======================================================================
# Fragments
# ======================================================================

include flow/flow.mk
include model/model.mk
include model/murphi/murphi.mk

# ======================================================================
# Function checks
# ======================================================================

ci-bench:
	$(SIGNOFF) run signoff/pcs_rx.toml --only lock,design,bench,mutants

# ======================================================================
# CI entry point
# ======================================================================

test: check-model ci-bench place check-floorplan early

# The early check reads the placed database after scan stitching, since
# the scan_out bounds of func.sdc match paths only once chains exist
early: scan
	$(SIGNOFF) run signoff/pcs_rx.toml --early $(FLOW_RESULTS)/scan.odb

clean:
	rm -rf $(BUILD)/pcs_rx $(BUILD)/signoff
