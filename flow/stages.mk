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
# The set-up's own stamp digests every input of the generator. Its files are
# listed only after it has run, too late for the prerequisites of a first make.
TECH_STAMP := $(TECH_DIR)/.stamp
$(TECH_STAMP): tech ;

.PHONY: floorplan place cts global_route route eco final views congestion layout_images floorplan_rules utilization FORCE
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
	@echo "layout: $(notdir $(basename $(2)))"
	@$(3) $(call run_router,$(1),$(2)) > $(basename $(2)).out 2>&1 || { tail -n 30 $(basename $(2)).out; exit 1; }
endef

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

SETUP_DIR     := $(LAYOUT_DIR)/1_setup
FLOORPLAN_DIR := $(LAYOUT_DIR)/2_floorplan
PLACE_DIR     := $(LAYOUT_DIR)/3_place

# Router options beyond OpenROAD's, from the tool set-up
ROUTER_OPTIONS = $(wildcard tools/layout_options.tcl)

COMMON_INPUTS = $(FLOW_LIB)/settings.tcl $(FLOW_BLOCK)/setup.tcl $(ROUTER_OPTIONS) $(TECH_STAMP)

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

# Scan insertion: flow/lib/scan_swap.tcl and scan_stitch.tcl, run by the
# placement stage once scan_insertion is 1 in the block's setup.tcl
SCAN_SCRIPTS = $(wildcard $(FLOW_LIB)/scan_swap.tcl $(FLOW_LIB)/scan_stitch.tcl)

$(PLACE_DIR)/place.sha256: $(FLOORPLAN_DIR)/pins.sha256 $(FLOW_LIB)/place.tcl $(FLOW_BLOCK)/clock.tcl $(SDC_FILES) $(SCAN_SCRIPTS) FORCE
	$(stamp)
$(PLACE_DIR)/place.odb: $(PLACE_DIR)/place.sha256 $(FLOORPLAN_DIR)/pins.odb
	$(call run_stage,$(FLOW_LIB)/place.tcl,$(PLACE_DIR)/place.log)

floorplan: $(FLOORPLAN_DIR)/pins.odb
place: $(PLACE_DIR)/place.odb

LAYOUT_TARGETS += floorplan place
EARLY_INPUT    := $(PLACE_DIR)/place.def

CTS_DIR   := $(LAYOUT_DIR)/4_cts
ROUTE_DIR := $(LAYOUT_DIR)/5_route
FINAL_DIR := $(LAYOUT_DIR)/final
VIEWS_DIR := $(LAYOUT_DIR)/views

$(CTS_DIR)/cts.sha256: $(PLACE_DIR)/place.sha256 $(FLOW_LIB)/cts.tcl $(FLOW_BLOCK)/clock.tcl FORCE
	$(stamp)
$(CTS_DIR)/cts.odb: $(CTS_DIR)/cts.sha256 $(PLACE_DIR)/place.odb
	$(call run_stage,$(FLOW_LIB)/cts.tcl,$(CTS_DIR)/cts.log)

# Global route is judged before the detailed route is started.
$(ROUTE_DIR)/global.sha256: $(CTS_DIR)/cts.sha256 $(FLOW_LIB)/global_route.tcl $(FLOW_BLOCK)/route.tcl FORCE
	$(stamp)
$(ROUTE_DIR)/global.odb: $(ROUTE_DIR)/global.sha256 $(CTS_DIR)/cts.odb
	$(call run_stage,$(FLOW_LIB)/global_route.tcl,$(ROUTE_DIR)/global.log)

$(ROUTE_DIR)/route.sha256: $(ROUTE_DIR)/global.sha256 $(FLOW_LIB)/detail_route.tcl FORCE
	$(stamp)
$(ROUTE_DIR)/route.odb: $(ROUTE_DIR)/route.sha256 $(ROUTE_DIR)/global.odb
	$(call run_stage,$(FLOW_LIB)/detail_route.tcl,$(ROUTE_DIR)/route.log)

# ECO on the routed database: repair on extracted parasitics, then an
# incremental route, only where the extraction shows a violation
$(ROUTE_DIR)/eco.sha256: $(ROUTE_DIR)/route.sha256 $(FLOW_LIB)/eco.tcl $(FLOW_BLOCK)/eco.tcl FORCE
	$(stamp)
$(ROUTE_DIR)/eco.odb: $(ROUTE_DIR)/eco.sha256 $(ROUTE_DIR)/route.odb
	$(call run_stage,$(FLOW_LIB)/eco.tcl,$(ROUTE_DIR)/eco.log)

$(FINAL_DIR)/final.sha256: $(ROUTE_DIR)/eco.sha256 $(FLOW_LIB)/final.tcl FORCE
	$(stamp)
$(FINAL_DIR)/$(BLOCK).odb: $(FINAL_DIR)/final.sha256 $(ROUTE_DIR)/eco.odb
	$(call run_stage,$(FLOW_LIB)/final.tcl,$(FINAL_DIR)/final.log)

# GDS: the routed DEF with the kit's cell and SRAM layouts, by the open tools
PYTHON_EXE ?= python3
$(FINAL_DIR)/gds.sha256: $(FINAL_DIR)/final.sha256 $(FLOW_LIB)/gds.py FORCE
	$(stamp)
$(FINAL_DIR)/$(BLOCK).gds: $(FINAL_DIR)/gds.sha256 $(FINAL_DIR)/$(BLOCK).odb
	@echo "layout: gds"
	@GDS_DESIGN=$(BLOCK) GDS_DEF=$(FINAL_DIR)/$(BLOCK).def GDS_OUT=$@ GDS_KIT=$(TECH_DIR)/kit.tcl \
	    $(PYTHON_EXE) $(FLOW_LIB)/gds.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 30 $(FINAL_DIR)/gds.log; exit 1; }

# Hand-off views and their read-back
include flow/views.mk

# Picture of the routed layout, before fill, which would hide the wires
$(LAYOUT_DIR)/final.png: $(ROUTE_DIR)/eco.odb $(FLOW_LIB)/image.tcl
	$(call run_open,IMAGE_DEF=$(ROUTE_DIR)/eco.def IMAGE_PNG=$@ IMAGE_VIEW=cells QT_QPA_PLATFORM=offscreen,$(FLOW_LIB)/image.tcl,$(ROUTE_DIR)/image.log)
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

# Antenna rules on the final DEF in the open tools, the engine that sign-off
# runs. The log is kept under its name only on a pass, so a failed check
# runs again at the next make.
$(FINAL_DIR)/antenna_open.log: $(FINAL_DIR)/$(BLOCK).odb $(FLOW_LIB)/antenna_check.tcl
	@rm -f $@
	$(call run_open,TECH_DIR=$(TECH_DIR) ANTENNA_DEF=$(FINAL_DIR)/$(BLOCK).def ANTENNA_REPORT=$(FINAL_DIR)/antenna_open.rpt,$(FLOW_LIB)/antenna_check.tcl,$@.run)
	@grep 'antenna check' $@.run
	@mv $@.run $@

cts: $(CTS_DIR)/cts.odb
global_route: $(ROUTE_DIR)/global.odb
route: $(ROUTE_DIR)/route.odb
eco: $(ROUTE_DIR)/eco.odb
final: $(FINAL_DIR)/$(BLOCK).odb $(FINAL_DIR)/$(BLOCK).gds $(FINAL_DIR)/antenna_open.log

LAYOUT_TARGETS += cts route eco final views

# Global route as a probe of congestion; the placed database stays as it is
$(PLACE_DIR)/route_probe.log: $(PLACE_DIR)/place.odb $(FLOW_LIB)/route_probe.tcl
	$(call run_stage,$(FLOW_LIB)/route_probe.tcl,$@)
congestion: $(PLACE_DIR)/route_probe.log

# ---------------------------------------------------------------------------
# Pictures with the open tools, and floorplan rules
# ---------------------------------------------------------------------------

# The router draws no picture, so the open tools draw them from the DEF.
define run_open
	@$(1) $(OPENROAD) -no_init -exit $(2) > $(3) 2>&1 || { tail -n 30 $(3); exit 1; }
endef

$(LAYOUT_DIR)/floorplan.png: $(FLOORPLAN_DIR)/pins.odb $(FLOW_LIB)/image.tcl
	$(call run_open,IMAGE_DEF=$(FLOORPLAN_DIR)/pins.def IMAGE_PNG=$@ QT_QPA_PLATFORM=offscreen,$(FLOW_LIB)/image.tcl,$(FLOORPLAN_DIR)/image.log)
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

$(LAYOUT_DIR)/place.png: $(PLACE_DIR)/place.odb $(FLOW_LIB)/image.tcl
	$(call run_open,IMAGE_DEF=$(PLACE_DIR)/place.def IMAGE_PNG=$@ IMAGE_VIEW=cells QT_QPA_PLATFORM=offscreen,$(FLOW_LIB)/image.tcl,$(PLACE_DIR)/image.log)
	@test -s $@ || { echo "no picture written: $@"; exit 1; }

layout_images: $(LAYOUT_DIR)/floorplan.png $(LAYOUT_DIR)/place.png $(LAYOUT_DIR)/final.png

# The rules print one line each and fail on any failed rule or fault of the run.
floorplan_rules utilization: $(PLACE_DIR)/place.odb scripts/floorplan_rules.tcl
	@status=0; \
	CHECK_DEF=$(PLACE_DIR)/place.def $(ROUTER) -no_init -exit scripts/$@.tcl \
	    > $(PLACE_DIR)/$@.log 2>&1 || status=$$?; \
	grep -E ' (PASS|FAIL) |rules? (failed|pass)' $(PLACE_DIR)/$@.log || true; \
	exit $$status

# ---------------------------------------------------------------------------
# Scan shift through every chain on the final netlist
# ---------------------------------------------------------------------------

SCAN_CHAINS  := $(PLACE_DIR)/scan_chains.txt
SCAN_NETLIST ?= $(FINAL_DIR)/$(BLOCK).v
$(SCAN_CHAINS): $(PLACE_DIR)/place.odb ;
.PHONY: scan_shift
scan_shift: $(SCAN_NETLIST) $(SCAN_CHAINS) scripts/scan_shift.py tests/scan/scan_shift_tb.sv
	python3 scripts/scan_shift.py --netlist $(SCAN_NETLIST) --chains $(SCAN_CHAINS) \
	    --work $(LAYOUT_DIR)/scan_shift --jobs $(THREADS) --compiler "$(run_bench_build)"
