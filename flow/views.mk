# ----------------------------------------------------------------------
# views.mk : hand-off views of the routed block
# ----------------------------------------------------------------------

VIEWS_ODB        ?= $(FLOW_RESULTS)/final.odb
VIEWS_GRID_ODB   ?= $(FLOW_RESULTS)/pdn.odb
VIEWS_SIGNOFF    ?= build/signoff/pcs_rx
VIEWS_PARASITICS ?= spef
VIEWS_DIR        := $(FLOW_RESULTS)/views
VIEWS_WORK       := $(FLOW_RESULTS)/views_work
VIEWS_CORNERS    := SS TT FF
VIEWS_SOURCES    := flow/views.tcl flow/clocks.tcl flow/port_groups.tcl $(FLOW_COMMON)
VIEWS_ENV        := VIEWS_DIR=$(VIEWS_DIR) VIEWS_WORK=$(VIEWS_WORK) VIEWS_PARASITICS=$(VIEWS_PARASITICS)
VIEWS_OPENROAD   := $(VIEWS_ENV) VIEWS_ODB=$(VIEWS_ODB) $(FLOW_OPENROAD) flow/views.tcl

VIEWS_FILES := $(VIEWS_DIR)/pcs_rx.lef $(VIEWS_DIR)/pcs_rx.v $(VIEWS_DIR)/pcs_rx_physical.v \
    $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pcs_rx_$(corner).lib) \
    $(VIEWS_DIR)/func.sdc $(VIEWS_DIR)/shift.sdc $(VIEWS_DIR)/pin_order.cfg
ifeq ($(VIEWS_PARASITICS),spef)
VIEWS_FILES += $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/pcs_rx_$(corner).spef)
endif

.PHONY: views check-views feed-points

views: $(VIEWS_FILES)

# ======================================================================
# Content stamps
# ======================================================================

# As the flow's stamps, with the database and any setting added, so that
# a view written from another database is written again
define views_stamp
$(FLOW_STAMPS)/views_$(1).sha: FORCE
	@mkdir -p $$(@D)
	@{ sha256sum $(2); echo "database $(VIEWS_ODB) $(3)"; } > $$@.new
	@if cmp -s $$@.new $$@; then rm $$@.new; else mv $$@.new $$@; fi
endef

$(eval $(call views_stamp,lef,$(VIEWS_SOURCES)))
$(eval $(call views_stamp,netlist,$(VIEWS_SOURCES)))
$(eval $(call views_stamp,spef,$(VIEWS_SOURCES)))
$(eval $(call views_stamp,liberty,$(VIEWS_SOURCES) constraints/func.sdc,parasitics $(VIEWS_PARASITICS)))

# ======================================================================
# Views
# ======================================================================

$(VIEWS_DIR)/pcs_rx.lef: $(VIEWS_ODB) $(FLOW_STAMPS)/views_lef.sha
	$(call flow_run,env VIEWS_STEP=lef $(VIEWS_OPENROAD),views_lef)

# Logic only, and with every physical cell and supply connection
$(VIEWS_DIR)/pcs_rx.v $(VIEWS_DIR)/pcs_rx_physical.v &: $(VIEWS_ODB) $(FLOW_STAMPS)/views_netlist.sha
	$(call flow_run,env VIEWS_STEP=netlist $(VIEWS_OPENROAD),views_netlist)

# The SPEF is sign-off's own extraction when that is newer than the
# database, and else extracted here with the platform's rules. Each
# timing model is written in a session of its own.
define views_corner
$(VIEWS_DIR)/pcs_rx_$(1).spef: $(VIEWS_ODB) $(FLOW_STAMPS)/views_spef.sha $(wildcard $(VIEWS_SIGNOFF)/parasitics/$(1).spef)
	@mkdir -p $$(@D) $(FLOW_RESULTS)/logs
	@if [ $(VIEWS_SIGNOFF)/parasitics/$(1).spef -nt $(VIEWS_ODB) ]; then \
	    cp $(VIEWS_SIGNOFF)/parasitics/$(1).spef $$@; \
	    echo "pcs_rx_$(1).spef: copied from $(VIEWS_SIGNOFF)/parasitics"; \
	elif env VIEWS_STEP=spef VIEWS_CORNER=$(1) $(VIEWS_OPENROAD) > $(FLOW_RESULTS)/logs/views_spef_$(1).log 2>&1; then \
	    echo "pcs_rx_$(1).spef: extracted from $(VIEWS_ODB)"; \
	else \
	    tail -20 $(FLOW_RESULTS)/logs/views_spef_$(1).log; echo "views_spef_$(1) failed"; exit 1; \
	fi

$(VIEWS_DIR)/pcs_rx_$(1).lib: $(VIEWS_ODB) $(FLOW_STAMPS)/views_liberty.sha $(if $(filter spef,$(VIEWS_PARASITICS)),$(VIEWS_DIR)/pcs_rx_$(1).spef)
	$$(call flow_run,env VIEWS_STEP=liberty VIEWS_CORNER=$(1) $$(VIEWS_OPENROAD),views_liberty_$(1))
	@grep "^parasitics:" $(FLOW_RESULTS)/logs/views_liberty_$(1).log
endef

$(foreach corner,$(VIEWS_CORNERS),$(eval $(call views_corner,$(corner))))

$(VIEWS_DIR)/%.sdc: constraints/%.sdc
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS_DIR)/pin_order.cfg: flow/pin_order.cfg
	@mkdir -p $(@D)
	cp $< $@

# ======================================================================
# Checks
# ======================================================================

# The abstract and netlists against the database, each SPEF against
# the netlist, each timing model against flat timing of the block at its
# corner, and the copies against their sources. Flat timing runs in a
# session of its own corner, as the models are written.
check-views: views
	$(call flow_run,env VIEWS_STEP=check_layout $(VIEWS_OPENROAD),views_check_layout)
	@grep -E "^(abstract|netlist|keep-out):" $(FLOW_RESULTS)/logs/views_check_layout.log
ifeq ($(VIEWS_PARASITICS),spef)
	@for corner in $(VIEWS_CORNERS); do \
	    if ! env VIEWS_STEP=check_spef VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) > $(FLOW_RESULTS)/logs/views_check_spef_$$corner.log 2>&1; then \
	        tail -20 $(FLOW_RESULTS)/logs/views_check_spef_$$corner.log; exit 1; \
	    fi; \
	    grep "^parasitics:" $(FLOW_RESULTS)/logs/views_check_spef_$$corner.log; \
	done
endif
	@for corner in $(VIEWS_CORNERS); do \
	    if ! env VIEWS_STEP=flat VIEWS_CORNER=$$corner $(VIEWS_OPENROAD) > $(FLOW_RESULTS)/logs/views_flat_$$corner.log 2>&1; then \
	        tail -20 $(FLOW_RESULTS)/logs/views_flat_$$corner.log; echo "views_flat_$$corner failed"; exit 1; \
	    fi; \
	    grep "^flat:" $(FLOW_RESULTS)/logs/views_flat_$$corner.log; \
	done
	$(call flow_run,env VIEWS_STEP=check_liberty $(VIEWS_OPENROAD),views_check_liberty)
	@sed -n '/^SS: model against flat/,$$p' $(FLOW_RESULTS)/logs/views_check_liberty.log
	cmp constraints/func.sdc $(VIEWS_DIR)/func.sdc
	cmp constraints/shift.sdc $(VIEWS_DIR)/shift.sdc
	cmp flow/pin_order.cfg $(VIEWS_DIR)/pin_order.cfg

# Prints the [power] sources of signoff/pcs_rx.toml from the grid
feed-points: $(VIEWS_GRID_ODB)
	$(call flow_run,env VIEWS_STEP=feed_points VIEWS_ODB=$(VIEWS_GRID_ODB) $(VIEWS_ENV) $(FLOW_OPENROAD) flow/views.tcl,views_feed_points)
	@grep -E "^(VDD|VSS):" $(FLOW_RESULTS)/logs/views_feed_points.log
	@cat $(VIEWS_WORK)/feed_points.toml
