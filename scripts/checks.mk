# ----------------------------------------------------------------------
# checks.mk : own checks beside sign-off
# ----------------------------------------------------------------------

.PHONY: check-fourstate check-slvt check-floorplan-routed check-floorplan-bad

# ======================================================================
# Four-state simulation
# ======================================================================

# The RTL by default. FOURSTATE_NETLIST names a gate netlist instead, for
# example $(FLOW_RESULTS)/final.v or the scan stage's scan.v.
FOURSTATE_NETLIST ?=
FOURSTATE_NAME    := $(if $(FOURSTATE_NETLIST),fourstate_$(basename $(notdir $(FOURSTATE_NETLIST))),fourstate_rtl)

check-fourstate: $(FOURSTATE_NETLIST)
	$(call flow_run,$(PYTHON) scripts/fourstate_check.py --design $(FLOW_DESIGN) --work $(FLOW_RESULTS)/$(FOURSTATE_NAME) $(if $(FOURSTATE_NETLIST),--netlist $(FOURSTATE_NETLIST)),$(FOURSTATE_NAME))
	@grep -E "^(window|cycles checked|FOURSTATE)" $(FLOW_RESULTS)/logs/$(FOURSTATE_NAME).log

# ======================================================================
# SLVT share
# ======================================================================

FLOW_SLVT_ODB ?= $(FLOW_RESULTS)/final.odb

check-slvt: $(FLOW_SLVT_ODB)
	$(call flow_run,env FLOW_ODB=$(FLOW_SLVT_ODB) $(FLOW_OPENROAD) scripts/slvt_share.tcl,slvt_share)
	@sed -n '/^SLVT share/,$$p' $(FLOW_RESULTS)/logs/slvt_share.log

# ======================================================================
# Floorplan check on the routed database
# ======================================================================

# The same items as check-floorplan, where a database without wires fails
FLOW_ROUTED_ODB ?= $(FLOW_RESULTS)/final.odb

check-floorplan-routed: $(FLOW_ROUTED_ODB)
	$(call flow_run,env FLOW_ODB=$(FLOW_ROUTED_ODB) FLOW_ROUTED=1 $(FLOW_OPENROAD) scripts/check_floorplan.tcl,check_floorplan_routed)
	@sed -n '/^Floorplan check/,$$p' $(FLOW_RESULTS)/logs/check_floorplan_routed.log

# ======================================================================
# Floorplan check on a bad database
# ======================================================================

# The placed database with lane 1 moved into lane 4's column must fail
# the lane column and PMA register items, and no other
FLOW_BAD_ODB := $(FLOW_RESULTS)/place_lane_moved.odb

check-floorplan-bad: $(FLOW_PLACED_ODB)
	$(call flow_run,env FLOW_ODB=$(FLOW_PLACED_ODB) FLOW_BAD_ODB=$(FLOW_BAD_ODB) $(FLOW_OPENROAD) scripts/check_floorplan_bad.tcl,check_floorplan_move)
	@log=$(FLOW_RESULTS)/logs/check_floorplan_bad.log; \
	if env FLOW_ODB=$(FLOW_BAD_ODB) $(FLOW_OPENROAD) scripts/check_floorplan.tcl > $$log 2>&1; then \
	    echo "floorplan check passed the moved lane, see $$log"; exit 1; \
	fi; \
	sed -n '/^Floorplan check/,$$p' $$log; \
	failed=$$(awk '$$1 == "FAIL" { print $$2, $$3, $$4, $$5 }' $$log | LC_ALL=C sort | tr '\n' '|'); \
	expected='PMA input registers within|lane cells at least|'; \
	if [ "$$failed" != "$$expected" ]; then echo "expected to fail: $$expected"; echo "failed: $$failed"; exit 1; fi; \
	if grep -E '^  FAIL' $$log | grep -qE 'lane [02-7] '; then echo "a lane other than lane 1 failed"; exit 1; fi; \
	echo "floorplan check failed the moved lane on exactly its two items"

# ======================================================================
# ECO pass summary
# ======================================================================

# The summary that closes each ECO pass's recipe (eco_summary in
# flow.mk) on the logs of tests/cases/eco_summary: a port pass that
# changed nothing, whose route eco_route.sh skipped, must pass; a route
# log without any summary line, and a log that is missing, must fail.
ECO_SUMMARY_CASES := tests/cases/eco_summary
ECO_SUMMARY_LOGS  ?=

.PHONY: check-eco-summary eco-summary-case
eco-summary-case:
	$(call eco_summary,$(ECO_SUMMARY_LOGS))

check-eco-summary:
	@$(MAKE) -s --no-print-directory eco-summary-case FLOW_RESULTS=$(ECO_SUMMARY_CASES)/skipped ECO_SUMMARY_LOGS="eco_ports eco_route_ports" \
	    || { echo "ECO summary check: FAIL, a pass whose route was skipped fails the summary"; exit 1; }
	@for bad in "no_summary:eco_settle eco_route_settle" "skipped:eco_ports eco_route_absent"; do \
	    if $(MAKE) -s --no-print-directory eco-summary-case FLOW_RESULTS=$(ECO_SUMMARY_CASES)/$${bad%%:*} ECO_SUMMARY_LOGS="$${bad#*:}" > /dev/null 2>&1; then \
	        echo "ECO summary check: FAIL, the summary passed $${bad%%:*}'s logs $${bad#*:}"; exit 1; \
	    fi; \
	done
	@echo "ECO summary check: PASS (skipped route passes; route log without summary and missing log fail)"
