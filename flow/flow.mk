# ----------------------------------------------------------------------
# flow.mk : pcs_rx stages from synthesis to the GDS
# ----------------------------------------------------------------------

THREADS         ?= 8
FLOW_HOME       ?= /opt/orfs/flow
FLOW_RESULTS    ?= build/pcs_rx
FLOW_DESIGN     ?= design.json
FLOW_PLACED_ODB := $(FLOW_RESULTS)/place.odb

export FLOW_HOME FLOW_RESULTS THREADS

FLOW_SOURCES := $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(FLOW_DESIGN))
export FLOW_SOURCES

FLOW_STAMPS   := $(FLOW_RESULTS)/stamps
FLOW_COMMON   := flow/settings.tcl flow/common.tcl flow/units.tcl flow/gate_libs.py
FLOW_OPENROAD := openroad -no_init -no_splash -threads $(THREADS) -exit

.PHONY: synth floorplan pdn place dplace repair scan cts hold grt drt eco gds check-floorplan
.PHONY: scan-check clock-report clock-report-ss clock-report-ff flow-image unit-image FORCE

synth:     $(FLOW_RESULTS)/synth.v
floorplan: $(FLOW_RESULTS)/floorplan.odb
pdn:       $(FLOW_RESULTS)/pdn.odb
place:     $(FLOW_RESULTS)/place.odb
dplace:    $(FLOW_RESULTS)/dplace.odb
repair:    $(FLOW_RESULTS)/repair.odb
scan:      $(FLOW_RESULTS)/scan.odb
cts:       $(FLOW_RESULTS)/cts.odb
hold:      $(FLOW_RESULTS)/hold.odb
grt:       $(FLOW_RESULTS)/grt.odb
drt:       $(FLOW_RESULTS)/route.odb
eco:       $(FLOW_RESULTS)/final.odb
gds:       $(FLOW_RESULTS)/final.gds

# ======================================================================
# Content stamps
# ======================================================================

# Checkout dates are new in every session, so each stage depends on a
# stamp that holds the hashes of its source files and is rewritten only
# when one of them changes.
define flow_stamp
$(FLOW_STAMPS)/$(1).sha: FORCE
	@mkdir -p $$(@D)
	@sha256sum $(2) > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call flow_stamp,synth,$(FLOW_SOURCES) flow/synth.tcl flow/settings.tcl flow/gate_libs.py))
$(eval $(call flow_stamp,floorplan,flow/floorplan.tcl flow/pin_order.cfg $(FLOW_COMMON)))
$(eval $(call flow_stamp,pdn,flow/pdn.tcl $(FLOW_COMMON)))
$(eval $(call flow_stamp,place,flow/place.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_stamp,dplace,flow/dplace.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_stamp,repair,flow/repair.tcl flow/report.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_stamp,scan,flow/scan.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_stamp,cts,flow/cts.tcl flow/clocks.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_stamp,hold,flow/hold.tcl flow/clocks.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON)))
$(eval $(call flow_stamp,grt,flow/grt.tcl flow/clocks.tcl constraints/func.sdc $(FLOW_COMMON)))
$(eval $(call flow_stamp,drt,flow/drt.tcl $(FLOW_COMMON)))
$(eval $(call flow_stamp,eco,flow/eco.tcl flow/eco_clocks.tcl flow/eco_wires.tcl flow/eco_route.tcl flow/eco_route.sh flow/eco_route_hold.py flow/extract.tcl flow/clocks.tcl constraints/func.sdc constraints/shift.sdc $(FLOW_COMMON)))
$(eval $(call flow_stamp,eco_slew,flow/eco_slew.tcl))
$(eval $(call flow_stamp,eco_ports,flow/eco_ports_list.tcl flow/eco_ports.tcl flow/port_groups.tcl))
$(eval $(call flow_stamp,gds,flow/gds.py))

# ======================================================================
# Stages
# ======================================================================

# Each stage logs to its own file and records its run time
define flow_run
	@mkdir -p $(FLOW_RESULTS)/logs
	@start=$$(date +%s); \
	if ! $(1) > $(FLOW_RESULTS)/logs/$(2).log 2>&1; then \
	    tail -40 $(FLOW_RESULTS)/logs/$(2).log; echo "$(2) failed, see $(FLOW_RESULTS)/logs/$(2).log"; exit 1; \
	fi; \
	echo "$(2): $$(( $$(date +%s) - start )) s" | tee $(FLOW_RESULTS)/logs/$(2).time
endef

$(FLOW_RESULTS)/synth.v: $(FLOW_STAMPS)/synth.sha
	$(call flow_run,yosys -c flow/synth.tcl,synth)
	@grep -E "Number of cells|Chip area" $(FLOW_RESULTS)/synth_stat.rpt | tail -2

$(FLOW_RESULTS)/floorplan.odb: $(FLOW_RESULTS)/synth.v $(FLOW_STAMPS)/floorplan.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/floorplan.tcl,floorplan)
	@grep -E "^(scan flops|cells|utilization)" $(FLOW_RESULTS)/logs/floorplan.log

$(FLOW_RESULTS)/pdn.odb: $(FLOW_RESULTS)/floorplan.odb $(FLOW_STAMPS)/pdn.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/pdn.tcl,pdn)

$(FLOW_RESULTS)/place.odb: $(FLOW_RESULTS)/pdn.odb $(FLOW_STAMPS)/place.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/place.tcl,place)

$(FLOW_RESULTS)/dplace.odb: $(FLOW_RESULTS)/place.odb $(FLOW_STAMPS)/dplace.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/dplace.tcl,dplace)
	@sed -n '/^Setup at SS/,/^ *bounded/p' $(FLOW_RESULTS)/logs/dplace.log

# Setup is repaired at SS, and hold is reported at SS and FF, each
# corner in a session of its own.
$(FLOW_RESULTS)/repair.odb: $(FLOW_RESULTS)/dplace.odb $(FLOW_STAMPS)/repair.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/repair.tcl,repair)
	$(call flow_run,env FLOW_CORNER=SS FLOW_STAGE=repair $(FLOW_OPENROAD) flow/report.tcl,report_ss)
	$(call flow_run,env FLOW_CORNER=FF FLOW_STAGE=repair $(FLOW_OPENROAD) flow/report.tcl,report_ff)
	@cat $(FLOW_RESULTS)/repair_ss.rpt $(FLOW_RESULTS)/repair_ff.rpt

# Chains are stitched on the repaired placement, and the netlist is
# written for the shift simulation.
$(FLOW_RESULTS)/scan.odb: $(FLOW_RESULTS)/repair.odb $(FLOW_STAMPS)/scan.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/scan.tcl,scan)
	@grep -E "^scan chains" $(FLOW_RESULTS)/logs/scan.log

# The tree, its padding to the insertion targets and repair at SS
$(FLOW_RESULTS)/cts.odb: $(FLOW_RESULTS)/scan.odb $(FLOW_STAMPS)/cts.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/cts.tcl,cts)
	@sed -n '/^Clock arrival at SS after repair/,$$p' $(FLOW_RESULTS)/logs/cts.log

# Hold at FF and in shift, each corner and mode in a session of its own,
# because a divided clock takes the slow corner's latency to its divider
# when several corners share a session.
$(FLOW_RESULTS)/hold.odb: $(FLOW_RESULTS)/cts.odb $(FLOW_STAMPS)/hold.sha
	$(call flow_run,env FLOW_CORNER=FF FLOW_MODE=func FLOW_FROM=cts FLOW_TO=hold_func_ff $(FLOW_OPENROAD) flow/hold.tcl,hold_func_ff)
	$(call flow_run,env FLOW_CORNER=SS FLOW_MODE=shift FLOW_FROM=hold_func_ff FLOW_TO=hold_shift_ss $(FLOW_OPENROAD) flow/hold.tcl,hold_shift_ss)
	$(call flow_run,env FLOW_CORNER=FF FLOW_MODE=shift FLOW_FROM=hold_shift_ss FLOW_TO=hold_shift_ff $(FLOW_OPENROAD) flow/hold.tcl,hold_shift_ff)
	$(call flow_run,env FLOW_CORNER=SS FLOW_MODE=func FLOW_FROM=hold_shift_ff FLOW_TO=hold $(FLOW_OPENROAD) flow/hold.tcl,hold_func_ss)
	@for pass in func_ff shift_ss shift_ff func_ss; do sed -n '/after repair/,/^$$/p' $(FLOW_RESULTS)/logs/hold_$$pass.log; done

$(FLOW_RESULTS)/grt.odb: $(FLOW_RESULTS)/hold.odb $(FLOW_STAMPS)/grt.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/grt.tcl,grt)
	@sed -n '/^Global route/,$$p' $(FLOW_RESULTS)/logs/grt.log

$(FLOW_RESULTS)/route.odb: $(FLOW_RESULTS)/grt.odb $(FLOW_STAMPS)/drt.sha
	$(call flow_run,$(FLOW_OPENROAD) flow/drt.tcl,drt)
	@grep -E "^Detailed route" $(FLOW_RESULTS)/logs/drt.log

# The last violations are repaired on the routed database, each pass on
# the extracted wires of the one before at its corner: the clock leaves
# over the slew target are split and routed first, then the clock pads,
# electrical limits, setup and hold at SS, hold at FF in the functional
# mode, hold at FF in the shift mode, then the trim at SS on the wires
# that those routes moved (clock mends, electrical limits, setup and
# hold), the late port registers given leaves of their own, hold at FF
# once more on the port pass's wires, the electrical limits at SS
# alone, routing only the nets they change, and last the drivers of
# nets over the slew margin on the extracted wires sized up. Each pass
# saves its routed database, from which the next one starts. The last
# route writes the database, DEF and netlist that sign-off reads.

# The summary lines of each log of a pass, its route's included: a
# route log holds eco_route.tcl's "ECO route" lines, or eco_route.sh's
# line that the pass changed nothing and its route was skipped. Every
# log must give a line, and a missing log or one without any fails.
define eco_summary
	@for log in $(1); do grep -hE "^(ECO|eco_route.sh: |  clk|  ring|  scan|  bounded|Setup|Hold)" $(FLOW_RESULTS)/logs/$$log.log || exit 1; done
endef

# A pass: $(1) the database it writes, $(2) the one it reads, $(3) its
# corner, $(4) its settings, and the logs of $(5) the extraction, $(6)
# the pass and $(7) the route
define eco_pass
$(FLOW_RESULTS)/$(1).odb: $(FLOW_RESULTS)/$(2).odb $(FLOW_STAMPS)/eco.sha
	$$(call flow_run,env FLOW_CORNER=$(3) FLOW_FROM=$(2) $$(FLOW_OPENROAD) flow/extract.tcl,$(5))
	$$(call flow_run,env FLOW_CORNER=$(3) $(4) FLOW_FROM=$(2) FLOW_TO=$(1) $$(FLOW_OPENROAD) flow/eco.tcl,$(6))
	$$(call flow_run,env FLOW_CORNER=$(3) FLOW_TO=$(1) flow/eco_route.sh $$(FLOW_OPENROAD),$(7))
	$$(call eco_summary,$(6) $(7))
endef

$(eval $(call eco_pass,eco_split,route,SS,FLOW_PASS=split,extract_route_ss,eco_split,eco_route_split))
$(eval $(call eco_pass,eco_ss,eco_split,SS,FLOW_PASS=slow,extract_split_ss,eco_ss,eco_route_ss))
$(eval $(call eco_pass,eco_ff,eco_ss,FF,FLOW_PASS=hold,extract_eco_ff,eco_ff,eco_route_ff))
$(eval $(call eco_pass,eco_shift,eco_ff,FF,FLOW_PASS=hold FLOW_MODE=shift,extract_ff_ff,eco_ff_shift,eco_route_shift))
$(eval $(call eco_pass,eco_trim,eco_shift,SS,FLOW_PASS=trim,extract_shift_ss,eco_trim,eco_route_trim))

# The port pass: the late port registers are listed at SS on the trim
# pass's extracted wires (eco_ports_list.tcl), then moved and hold
# repaired at FF on the same wires extracted at FF (eco_ports.tcl), and
# only the changed cells' nets are routed.
$(FLOW_RESULTS)/eco_ports.odb: $(FLOW_RESULTS)/eco_trim.odb $(FLOW_STAMPS)/eco.sha $(FLOW_STAMPS)/eco_ports.sha
	$(call flow_run,env FLOW_CORNER=SS FLOW_FROM=eco_trim $(FLOW_OPENROAD) flow/extract.tcl,extract_trim_ss)
	$(call flow_run,env FLOW_CORNER=SS FLOW_FROM=eco_trim $(FLOW_OPENROAD) flow/eco_ports_list.tcl,eco_ports_list)
	@grep -hE "^(Port|Crossing) list" $(FLOW_RESULTS)/logs/eco_ports_list.log
	$(call flow_run,env FLOW_CORNER=FF FLOW_FROM=eco_trim $(FLOW_OPENROAD) flow/extract.tcl,extract_trim_ff)
	$(call flow_run,env FLOW_CORNER=FF FLOW_PASS=ports FLOW_FROM=eco_trim FLOW_TO=eco_ports $(FLOW_OPENROAD) flow/eco.tcl,eco_ports)
	$(call flow_run,env FLOW_CORNER=FF FLOW_TO=eco_ports flow/eco_route.sh $(FLOW_OPENROAD),eco_route_ports)
	$(call eco_summary,eco_ports eco_route_ports)

$(eval $(call eco_pass,eco_settle,eco_ports,FF,FLOW_PASS=settle,extract_ports_ff,eco_settle,eco_route_settle))
$(eval $(call eco_pass,eco_electrical,eco_settle,SS,FLOW_PASS=electrical,extract_settle_ss,eco_electrical,eco_route_electrical))
$(eval $(call eco_pass,final,eco_electrical,SS,FLOW_PASS=slew,extract_electrical_ss,eco_slew,eco_route_slew))
$(FLOW_RESULTS)/final.odb: $(FLOW_STAMPS)/eco_slew.sha

$(FLOW_RESULTS)/final.gds: $(FLOW_RESULTS)/final.odb $(FLOW_STAMPS)/gds.sha
	$(call flow_run,klayout -zz -r flow/gds.py -rd results=$(FLOW_RESULTS) -rd platform=$(FLOW_HOME)/platforms/asap7,gds)

# ======================================================================
# Checks and pictures
# ======================================================================

check-floorplan: $(FLOW_PLACED_ODB)
	$(call flow_run,env FLOW_ODB=$(FLOW_PLACED_ODB) $(FLOW_OPENROAD) scripts/check_floorplan.tcl,check_floorplan)
	@sed -n '/^Floorplan check/,$$p' $(FLOW_RESULTS)/logs/check_floorplan.log

# The picture is drawn at a scale that shows every cell, then reduced to
# 16 colours to stay small
flow-image: $(FLOW_RESULTS)/repair.odb
	$(call flow_run,env FLOW_ODB=$(FLOW_RESULTS)/repair.odb QT_QPA_PLATFORM=offscreen $(FLOW_OPENROAD) flow/image.tcl,image)
	convert $(FLOW_RESULTS)/placed_full.png -resize 70% -colors 16 PNG8:$(FLOW_RESULTS)/placed.png
	@ls -l $(FLOW_RESULTS)/placed.png

# Cells coloured by unit, with the macros and the keep-out, without wires
FLOW_UNIT_ODB ?= $(FLOW_RESULTS)/final.odb
unit-image: $(FLOW_UNIT_ODB)
	$(call flow_run,env FLOW_ODB=$(FLOW_UNIT_ODB) FLOW_IMAGE_CSV=$(FLOW_RESULTS)/units.csv $(FLOW_OPENROAD) flow/unit_image.tcl,unit_image)
	$(PYTHON) flow/unit_image.py $(FLOW_RESULTS)/units.csv $(FLOW_RESULTS)/units.png

# Shift through every chain of the netlist written from the database
FLOW_SCAN_NETLIST ?= $(FLOW_RESULTS)/final.v
scan-check: $(FLOW_SCAN_NETLIST)
	$(call flow_run,$(PYTHON) scripts/scan_shift_check.py $(FLOW_SCAN_NETLIST) $(FLOW_RESULTS)/scan_chains.rpt,scan_check)
	@tail -20 $(FLOW_RESULTS)/logs/scan_check.log

# Insertion, skew and crossing slack at SS and FF
FLOW_CLOCK_ODB ?= $(FLOW_RESULTS)/final.odb
# Each corner is a target of its own, so that make -k reports FF when SS
# fails (route-11's FF report had to be run by hand)
clock-report: clock-report-ss clock-report-ff
	@cat $(FLOW_RESULTS)/clock_report_ss.rpt $(FLOW_RESULTS)/clock_report_ff.rpt

clock-report-ss clock-report-ff: clock-report-%: $(FLOW_CLOCK_ODB)
	$(call flow_run,env FLOW_ODB=$(FLOW_CLOCK_ODB) FLOW_CORNER=$(shell echo $* | tr a-z A-Z) $(FLOW_OPENROAD) scripts/clock_report.tcl,clock_report_$*)

FORCE:
