# ----------------------------------------------------------------------
# divided_clock.mk : divided clock edges after reset, RTL and netlist
# ----------------------------------------------------------------------

.PHONY: check-divclk check-divclk-bad check-divclk-netlist

FLOW_HOME    ?= /opt/orfs/flow
FLOW_RESULTS ?= build/pcs_rx

DIVCLK_BENCH           := tb/divided_clock_tb.sv
DIVCLK_RTL             := rtl/clock_reset.sv rtl/clock_gate.sv rtl/clock_mux.sv rtl/reset_synchronizer.sv
DIVCLK_KIT             := $(FLOW_HOME)/platforms/asap7/verilog/stdcell
DIVCLK_KIT_MODELS      := $(wildcard $(DIVCLK_KIT)/asap7sc7p5t_*_RVT_TT_*.v)
DIVCLK_WORK            ?= $(FLOW_RESULTS)/divided_clock
DIVCLK_NETLIST         ?= $(FLOW_RESULTS)/final.v
DIVCLK_SEED            ?= 1
DIVCLK_HELD_EDGES      ?= 2
DIVCLK_TIMEOUT         ?= 900

# The netlist runs at about 0.1 s per clk_core cycle, so it gets fewer
# and shorter resets. Sixteen still reach every release phase.
DIVCLK_RESETS          ?= 160
DIVCLK_LONGEST         ?= 96
DIVCLK_NETLIST_RESETS  ?= 16
DIVCLK_NETLIST_LONGEST ?= 48

# The reset synchronizer holds the gates open for two clk_core edges
# after rst_n rises (Interface Specification, section 1.2), so the bench
# accepts rises on those edges.
#
# No SDF is read and the kit models carry zero delays, so a root gate
# output rises in the same time step as its clock pin and the window
# for that rise is 0 ps
DIVCLK_ARGS = +seed=$(DIVCLK_SEED) +held_edges=$(DIVCLK_HELD_EDGES) +window_ps=0

# ======================================================================
# Compile and run
# ======================================================================

# $(1) folder, $(2) iverilog arguments, $(3) plusargs. Leaves the run's
# own log in the folder and its exit code in vvp.rc.
define divclk_run
	@rm -rf $(1) && mkdir -p $(1)
	@if [ $(words $(DIVCLK_KIT_MODELS)) -ne 5 ]; then \
	    echo "DIVCLK FAIL: expected five kit model files in $(DIVCLK_KIT), found $(words $(DIVCLK_KIT_MODELS))"; exit 1; \
	fi
	@if ! timeout $(DIVCLK_TIMEOUT) iverilog -g2012 -s divided_clock_tb -o $(1)/bench.vvp $(2) > $(1)/iverilog.log 2>&1; then \
	    grep -v "sorry: ifnone" $(1)/iverilog.log | tail -20; echo "DIVCLK FAIL: compile error, see $(1)/iverilog.log"; exit 1; \
	fi
	@start=$$(date +%s); \
	timeout $(DIVCLK_TIMEOUT) vvp -n $(1)/bench.vvp $(3) > $(1)/vvp.log 2>&1; echo $$? > $(1)/vvp.rc; \
	echo "simulated in $$(( $$(date +%s) - start )) s, exit code $$(cat $(1)/vvp.rc)"; \
	grep -E "^(settings|miss at|resets|release phase|minimum length|random length|clk_core edges|edges checked|edges missed|DIVCLK)|FATAL" $(1)/vvp.log || true
endef

# A pass needs exit code 0 and the pass line
define divclk_verdict
	@if [ "$$(cat $(1)/vvp.rc)" != 0 ] || ! grep -q "^DIVCLK PASS" $(1)/vvp.log; then \
	    echo "divided clock check failed, see $(1)/vvp.log"; exit 1; \
	fi
endef

# ======================================================================
# RTL
# ======================================================================

check-divclk:
	$(call divclk_run,$(DIVCLK_WORK)/rtl,$(DIVCLK_BENCH) $(DIVCLK_RTL) -l $(DIVCLK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v -l $(DIVCLK_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v,$(DIVCLK_ARGS) +resets=$(DIVCLK_RESETS) +longest=$(DIVCLK_LONGEST))
	$(call divclk_verdict,$(DIVCLK_WORK)/rtl)

# ======================================================================
# Bad divider
# ======================================================================

# The patch makes the divider skip a state, so the bench must report
# misses from the first regular edge on. A run that passes, ends without
# a verdict or misses only before that edge fails this target.
DIVCLK_BAD_PATCH := tests/cases/bad_divider.patch

check-divclk-bad: $(DIVCLK_BAD_PATCH)
	@mkdir -p $(DIVCLK_WORK)/bad_source
	patch --silent --output=- rtl/clock_reset.sv $(DIVCLK_BAD_PATCH) > $(DIVCLK_WORK)/bad_source/clock_reset.sv
	$(call divclk_run,$(DIVCLK_WORK)/bad,$(DIVCLK_BENCH) $(DIVCLK_WORK)/bad_source/clock_reset.sv $(filter-out rtl/clock_reset.sv,$(DIVCLK_RTL)) -l $(DIVCLK_KIT)/asap7sc7p5t_SEQ_RVT_TT_220101.v -l $(DIVCLK_KIT)/asap7sc7p5t_AO_RVT_TT_201020.v,$(DIVCLK_ARGS) +resets=$(DIVCLK_RESETS) +longest=$(DIVCLK_LONGEST))
	@if [ "$$(cat $(DIVCLK_WORK)/bad/vvp.rc)" = 0 ] || ! grep -q "^DIVCLK FAIL" $(DIVCLK_WORK)/bad/vvp.log \
	    || ! grep -qE "^edges missed: .*, [1-9][0-9]* from the first edge on" $(DIVCLK_WORK)/bad/vvp.log; then \
	    echo "the bench did not catch the bad divider, see $(DIVCLK_WORK)/bad/vvp.log"; exit 1; \
	fi
	@echo "bad divider caught"

# ======================================================================
# Netlist
# ======================================================================

# The kit ships RVT models only. The netlist also holds LVT and SLVT
# cells of the same function, so renamed copies are written for them.
check-divclk-netlist: $(DIVCLK_NETLIST)
	@rm -rf $(DIVCLK_WORK)/models && mkdir -p $(DIVCLK_WORK)/models
	@for flavour in L SL; do \
	    for model in $(DIVCLK_KIT_MODELS) $(DIVCLK_KIT)/empty.v; do \
	        { echo "// written by tb/divided_clock.mk from $$(basename $$model)"; \
	          sed "s/_ASAP7_75t_R/_ASAP7_75t_$$flavour/g" $$model; } > $(DIVCLK_WORK)/models/$${flavour}_$$(basename $$model); \
	    done; \
	done
	$(call divclk_run,$(DIVCLK_WORK)/netlist,-DNETLIST $(DIVCLK_BENCH) tb/models/fakeregfile_64x64.sv $(DIVCLK_NETLIST) $(addprefix -l ,$(DIVCLK_KIT_MODELS) $(DIVCLK_KIT)/empty.v) $$(for model in $(DIVCLK_WORK)/models/*.v; do echo "-l $$model"; done),$(DIVCLK_ARGS) +resets=$(DIVCLK_NETLIST_RESETS) +longest=$(DIVCLK_NETLIST_LONGEST))
	$(call divclk_verdict,$(DIVCLK_WORK)/netlist)
