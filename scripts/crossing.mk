# ----------------------------------------------------------------------
# crossing.mk : crossing report of the synchronous clocks
# ----------------------------------------------------------------------

.PHONY: crossing-report crossing-report-test

CROSSING_ODB    ?= $(FLOW_RESULTS)/final.odb
CROSSING_SDC    ?= constraints/func.sdc
CROSSING_INPUTS := $(CROSSING_ODB) $(CROSSING_SDC) scripts/crossing_report.tcl $(FLOW_COMMON)

# ======================================================================
# Report
# ======================================================================

# One session per corner, each extracting the wires of the database
$(FLOW_RESULTS)/crossing_ss.txt: $(CROSSING_INPUTS)
	$(call flow_run,env FLOW_ODB=$(CROSSING_ODB) FLOW_CORNER=SS CROSSING_SDC="$(CROSSING_SDC)" $(FLOW_OPENROAD) scripts/crossing_report.tcl,crossing_ss)

$(FLOW_RESULTS)/crossing_ff.txt: $(CROSSING_INPUTS)
	$(call flow_run,env FLOW_ODB=$(CROSSING_ODB) FLOW_CORNER=FF CROSSING_SDC="$(CROSSING_SDC)" $(FLOW_OPENROAD) scripts/crossing_report.tcl,crossing_ff)

# The document is written on a fail as well, and the target then fails
crossing-report: $(FLOW_RESULTS)/crossing_ss.txt $(FLOW_RESULTS)/crossing_ff.txt
	$(PYTHON) scripts/crossing_report.py --database $(CROSSING_ODB) --output doc/crossing_report.rst $^

# ======================================================================
# Bad input
# ======================================================================

# A false path and a clock group between the synchronous clocks, read
# after func.sdc on the wires the report extracted. The target passes
# only when the report fails and names both.
CROSSING_CUT_SDC := constraints/func.sdc tests/cases/crossing_cut.sdc

$(FLOW_RESULTS)/crossing_cut_ss.txt: $(FLOW_RESULTS)/crossing_ss.txt tests/cases/crossing_cut.sdc
	$(call flow_run,env FLOW_ODB=$(CROSSING_ODB) FLOW_CORNER=SS CROSSING_NAME=crossing_cut CROSSING_SDC="$(CROSSING_CUT_SDC)" CROSSING_SPEF=$(FLOW_RESULTS)/crossing_ss.spef $(FLOW_OPENROAD) scripts/crossing_report.tcl,crossing_cut_ss)

$(FLOW_RESULTS)/crossing_cut_ff.txt: $(FLOW_RESULTS)/crossing_ff.txt tests/cases/crossing_cut.sdc
	$(call flow_run,env FLOW_ODB=$(CROSSING_ODB) FLOW_CORNER=FF CROSSING_NAME=crossing_cut CROSSING_SDC="$(CROSSING_CUT_SDC)" CROSSING_SPEF=$(FLOW_RESULTS)/crossing_ff.spef $(FLOW_OPENROAD) scripts/crossing_report.tcl,crossing_cut_ff)

crossing-report-test: $(FLOW_RESULTS)/crossing_cut_ss.txt $(FLOW_RESULTS)/crossing_cut_ff.txt
	$(PYTHON) scripts/crossing_report.py --database $(CROSSING_ODB) --output $(FLOW_RESULTS)/crossing_cut.rst $^ \
	    > $(FLOW_RESULTS)/crossing_cut.out; status=$$?; cat $(FLOW_RESULTS)/crossing_cut.out; test $$status -eq 1
	grep -q "set_false_path -from \[get_clocks {clk_core}\] -to \[get_clocks {clk_div2}\]" $(FLOW_RESULTS)/crossing_cut.out
	grep -q "set_clock_groups" $(FLOW_RESULTS)/crossing_cut.out
	grep -q "clk_div2 to clk_div4 endpoints have no setup check" $(FLOW_RESULTS)/crossing_cut.out
	tail -n 1 $(FLOW_RESULTS)/crossing_cut.out | grep -q "^FAIL: "
