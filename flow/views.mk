# ===========================================================================
# views.mk  hand-off views of the block and their read-back
# ===========================================================================

# Included from flow/stages.mk, whose stamp and run_stage it uses.

FINAL_DIR ?= $(LAYOUT_DIR)/final
VIEWS_DIR ?= $(LAYOUT_DIR)/views
export VIEWS_DIR

VIEW_SDC_FILES = $(sort $(wildcard constraints/*.sdc /opt/signoff/sdc.tcl))
VIEW_ENV       = THREADS=$(THREADS)

.PHONY: views views_check views_arcs views_top

# ---------------------------------------------------------------------------
# Views, one router session each
# ---------------------------------------------------------------------------

$(VIEWS_DIR)/views.sha256: $(FINAL_DIR)/final.sha256 $(FLOW_LIB)/views.tcl $(VIEW_SDC_FILES) FORCE
	$(stamp)

VIEW_INPUTS = $(VIEWS_DIR)/views.sha256 $(FINAL_DIR)/$(BLOCK).odb

# The Liberty file is written last, so a session that fails leaves none.
$(VIEWS_DIR)/$(BLOCK).%.lib: $(VIEW_INPUTS)
	$(call run_stage,$(FLOW_LIB)/views.tcl,$(VIEWS_DIR)/views_$*.log,$(VIEW_ENV) VIEW_SESSION=$*)
$(VIEWS_DIR)/$(BLOCK).%.spef: $(VIEWS_DIR)/$(BLOCK).%.lib ;

# Constraints are read behind the slow parasitics, as sign-off reads them.
$(VIEWS_DIR)/$(BLOCK).%.sdc: $(VIEW_INPUTS) $(VIEWS_DIR)/$(BLOCK).slow.lib
	$(call run_stage,$(FLOW_LIB)/views.tcl,$(VIEWS_DIR)/views_$*.log,$(VIEW_ENV) VIEW_SESSION=$*)

$(VIEWS_DIR)/$(BLOCK).lef: $(VIEW_INPUTS)
	$(call run_stage,$(FLOW_LIB)/views.tcl,$(VIEWS_DIR)/views_abstract.log,$(VIEW_ENV) VIEW_SESSION=abstract)
$(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK).physical.v: $(VIEWS_DIR)/$(BLOCK).lef ;

# The GDS that DRC and LVS passed, linked
$(VIEWS_DIR)/$(BLOCK).gds: $(FINAL_DIR)/$(BLOCK).gds
	@mkdir -p $(@D)
	@ln -f $< $@

VIEW_CORNERS = slow typical fast
VIEW_FILES   = $(foreach corner,$(VIEW_CORNERS),$(VIEWS_DIR)/$(BLOCK).$(corner).lib $(VIEWS_DIR)/$(BLOCK).$(corner).spef) \
               $(VIEWS_DIR)/$(BLOCK).func.sdc $(VIEWS_DIR)/$(BLOCK).shift.sdc \
               $(VIEWS_DIR)/$(BLOCK).lef $(VIEWS_DIR)/$(BLOCK).v $(VIEWS_DIR)/$(BLOCK).physical.v \
               $(VIEWS_DIR)/$(BLOCK).gds

views: $(VIEW_FILES)
	@ls -l $(VIEW_FILES)

# ---------------------------------------------------------------------------
# Read-back and model against flat timing
# ---------------------------------------------------------------------------

VIEW_CHECK = python3 scripts/views_check.py --views $(VIEWS_DIR) --block $(BLOCK) --tech $(TECH_DIR) \
             --def $(FINAL_DIR)/$(BLOCK).def \
             --threads $(THREADS)

views_check: $(VIEW_FILES) scripts/views_check.py scripts/views_check.tcl
	$(VIEW_CHECK) read --log $(VIEWS_DIR)/views_check.log

views_arcs: $(VIEW_FILES) scripts/views_check.py scripts/views_check.tcl
	$(VIEW_CHECK) arcs --corners slow typical fast --log $(VIEWS_DIR)/views_arcs.log

# ---------------------------------------------------------------------------
# Trial top on the views
# ---------------------------------------------------------------------------

# A top of the block's size plus a margin, routed to the block's pins through
# the abstract and timed on the models at each corner. It reads only the
# views and the technology set-up, so it names no file rule: a view that is
# missing fails the run instead of rebuilding the layout.
VIEWS_TOP_DIR   ?= $(LAYOUT_DIR)/views_top
VIEWS_TOP_STEPS  = layout slow typical fast
VIEWS_TOP_ENV    = THREADS=$(THREADS) BLOCK=$(BLOCK) VIEWS_DIR=$(VIEWS_DIR) TECH_DIR=$(TECH_DIR) VIEWS_TOP_DIR=$(VIEWS_TOP_DIR)

views_top: $(FLOW_LIB)/views_top.tcl
	@mkdir -p $(VIEWS_TOP_DIR)
	@rm -f $(foreach step,$(VIEWS_TOP_STEPS),$(VIEWS_TOP_DIR)/$(step).log $(VIEWS_TOP_DIR)/$(step).out) $(VIEWS_TOP_DIR)/$(BLOCK)_top.odb
	@for step in $(VIEWS_TOP_STEPS); do \
	  echo "views_top: $$step"; \
	  $(VIEWS_TOP_ENV) TOP_STEP=$$step $(call run_router,$(FLOW_LIB)/views_top.tcl,$(VIEWS_TOP_DIR)/$$step.log) \
	    > $(VIEWS_TOP_DIR)/$$step.out 2>&1 \
	    || echo "VIEWS_TOP problem the router session ended with status $$?" >> $(VIEWS_TOP_DIR)/$$step.log; \
	done
	@$(VIEWS_TOP_ENV) TOP_STEP=verdict tclsh $(FLOW_LIB)/views_top.tcl
