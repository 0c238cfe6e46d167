# ===========================================================================
# stages.mk  layout stages, redone when their inputs change
# ===========================================================================

# run_router runs one layout script and exits; it is defined with the tools.

BLOCK      ?= lugo_rake
LAYOUT_DIR ?= build/layout
TECH_DIR   ?= build/tech
SYNTH_DIR  ?= build/synth
NETLIST    ?= $(SYNTH_DIR)/$(BLOCK).v
SDC        ?= constraints/func.sdc
OPENROAD   ?= openroad
export BLOCK LAYOUT_DIR TECH_DIR NETLIST SDC

FLOW_LIB   := flow/lib
FLOW_BLOCK := flow/$(BLOCK)
TECH_FILES  = $(sort $(shell find $(TECH_DIR) -type f 2>/dev/null))

.PHONY: floorplan place congestion layout_images floorplan_rules utilization FORCE
FORCE:

# ---------------------------------------------------------------------------
# Content stamps
# ---------------------------------------------------------------------------

# A stamp holds the sums of a stage's inputs, the previous stage's stamp and
# the router's version. It is rewritten only when they differ, so a stage is
# redone when the content of an input changes, not its date.
define stamp
	@mkdir -p $(@D)
	@{ sha256sum $(filter-out FORCE,$^); $(ROUTER) --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# Run a layout script, keep its log, show the end of its output on failure
define run_stage
	@echo "layout: $(notdir $(basename $(1)))"
	@$(call run_router,$(1),$(2)) > $(basename $(2)).out 2>&1 || { tail -n 30 $(basename $(2)).out; exit 1; }
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

SETUP_DIR     := $(LAYOUT_DIR)/1_setup
FLOORPLAN_DIR := $(LAYOUT_DIR)/2_floorplan
PLACE_DIR     := $(LAYOUT_DIR)/3_place

COMMON_INPUTS = $(FLOW_LIB)/settings.tcl $(FLOW_BLOCK)/setup.tcl $(TECH_FILES)

$(SETUP_DIR)/inputs.sha256: $(NETLIST) $(FLOW_LIB)/setup.tcl $(COMMON_INPUTS) FORCE
	$(stamp)
$(SETUP_DIR)/$(BLOCK).odb: $(SETUP_DIR)/inputs.sha256
	$(call run_stage,$(FLOW_LIB)/setup.tcl,$(SETUP_DIR)/setup.log)

$(FLOORPLAN_DIR)/floorplan.sha256: $(SETUP_DIR)/inputs.sha256 $(FLOW_LIB)/floorplan.tcl \
		$(FLOW_BLOCK)/floorplan.tcl $(COMMON_INPUTS) FORCE
	$(stamp)
$(FLOORPLAN_DIR)/floorplan.odb: $(FLOORPLAN_DIR)/floorplan.sha256 $(SETUP_DIR)/$(BLOCK).odb
	$(call run_stage,$(FLOW_LIB)/floorplan.tcl,$(FLOORPLAN_DIR)/floorplan.log)

$(FLOORPLAN_DIR)/grid.sha256: $(FLOORPLAN_DIR)/floorplan.sha256 $(FLOW_LIB)/power_grid.tcl FORCE
	$(stamp)
$(FLOORPLAN_DIR)/grid.odb: $(FLOORPLAN_DIR)/grid.sha256 $(FLOORPLAN_DIR)/floorplan.odb
	$(call run_stage,$(FLOW_LIB)/power_grid.tcl,$(FLOORPLAN_DIR)/grid.log)

$(FLOORPLAN_DIR)/pins.sha256: $(FLOORPLAN_DIR)/grid.sha256 $(FLOW_LIB)/pins.tcl FORCE
	$(stamp)
$(FLOORPLAN_DIR)/pins.odb: $(FLOORPLAN_DIR)/pins.sha256 $(FLOORPLAN_DIR)/grid.odb
	$(call run_stage,$(FLOW_LIB)/pins.tcl,$(FLOORPLAN_DIR)/pins.log)

# The SDC sources its neighbours and the sign-off's helper.
SDC_FILES = $(sort $(SDC) $(wildcard $(dir $(SDC))*.sdc) $(wildcard /opt/signoff/sdc.tcl))

$(PLACE_DIR)/place.sha256: $(FLOORPLAN_DIR)/pins.sha256 $(FLOW_LIB)/place.tcl $(SDC_FILES) FORCE
	$(stamp)
$(PLACE_DIR)/place.odb: $(PLACE_DIR)/place.sha256 $(FLOORPLAN_DIR)/pins.odb
	$(call run_stage,$(FLOW_LIB)/place.tcl,$(PLACE_DIR)/place.log)

floorplan: $(FLOORPLAN_DIR)/pins.odb
place: $(PLACE_DIR)/place.odb

LAYOUT_TARGETS += floorplan place
EARLY_INPUT    := $(PLACE_DIR)/place.def

# Global route as a probe of congestion; the placed database stays as it is
$(PLACE_DIR)/route_probe.log: $(PLACE_DIR)/place.odb $(FLOW_LIB)/route_probe.tcl
	$(call run_stage,$(FLOW_LIB)/route_probe.tcl,$@)
congestion: $(PLACE_DIR)/route_probe.log

# ---------------------------------------------------------------------------
# Pictures and floorplan rules, with the open tools
# ---------------------------------------------------------------------------

# Run a script of the open tools on a DEF, keep its log, show the end on failure
define run_open
	@$(1) $(OPENROAD) -no_init -exit $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

$(LAYOUT_DIR)/floorplan.png: $(FLOORPLAN_DIR)/pins.odb $(FLOW_LIB)/image.tcl
	$(call run_open,IMAGE_DEF=$(FLOORPLAN_DIR)/pins.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen,$(FLOW_LIB)/image.tcl,$(FLOORPLAN_DIR)/image.log)
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

$(LAYOUT_DIR)/place.png: $(PLACE_DIR)/place.odb $(FLOW_LIB)/image.tcl
	$(call run_open,IMAGE_DEF=$(PLACE_DIR)/place.def IMAGE_PNG=$@ IMAGE_VIEW=cells QT_QPA_PLATFORM=offscreen,$(FLOW_LIB)/image.tcl,$(PLACE_DIR)/image.log)
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

layout_images: $(LAYOUT_DIR)/floorplan.png $(LAYOUT_DIR)/place.png

# The rules print one line each and fail on any failed rule or fault of the run.
floorplan_rules utilization: $(PLACE_DIR)/place.odb scripts/floorplan_rules.tcl
	@status=0; \
	CHECK_DEF=$(PLACE_DIR)/place.def $(OPENROAD) -no_init -exit scripts/$@.tcl \
	    > $(PLACE_DIR)/$@.log 2>&1 || status=$$?; \
	grep -E ' (PASS|FAIL) |rules? (failed|pass)' $(PLACE_DIR)/$@.log || true; \
	exit $$status
