# ============================================================================
# Makefile
# Build targets of the lugo_rake block
# ============================================================================

SHELL       := /bin/bash
.SHELLFLAGS := -eu -o pipefail -c

include tools/tools.mk

BUILD       := build
TECH_DIR    := $(BUILD)/tech
SYNTH_DIR   ?= $(BUILD)/synth
SIGNOFF_DIR := $(BUILD)/signoff
DESIGN_JSON ?= design.json
CONFIG      ?= signoff/lugo_rake.toml
SYNTH_SDC   := constraints/func.sdc

.PHONY: all tech synth layout check-early signoff

all: synth

# ----------------------------------------------------------------------------
# Content stamps
# ----------------------------------------------------------------------------

# build/ outlives checkouts, so file dates say nothing there. A stage runs again
# only when the digest of its inputs (and of the tool's version) differs from
# the one in its stamp, or when its outputs no longer match their own digests.
#   $(call staged,STAMP,INPUTS,VERSION_COMMAND,OUTPUTS,COMMAND)
define staged
want=$$( { sha256sum $(2); $(3); } | sha256sum | cut -c1-64 ); \
have=$$(cat $(1) 2>/dev/null || true); \
if [ "$$want" = "$$have" ] && sha256sum --status -c $(1).outputs 2>/dev/null; then \
  echo "$(1): inputs unchanged"; \
else \
  rm -f $(1) $(1).outputs; \
  $(5); \
  sha256sum $(4) > $(1).outputs; \
  echo "$$want" > $(1); \
fi
endef

# ----------------------------------------------------------------------------
# Technology set-up
# ----------------------------------------------------------------------------

TECH_GENERATOR := flow/tech/generate.tcl
TECH_OUTPUTS    = $(filter-out %.stamp %.outputs,$(wildcard $(TECH_DIR)/*))

tech:
	@mkdir -p $(TECH_DIR)
	@kit_files=$$(tclsh $(TECH_GENERATOR) --inputs); \
	$(call staged,$(TECH_DIR)/.stamp,$(TECH_GENERATOR) $$kit_files,tclsh <<< 'puts [info patchlevel]',$(TECH_DIR)/*.txt $(TECH_DIR)/*.tcl $(TECH_DIR)/*.lef $(TECH_DIR)/*.lib,tclsh $(TECH_GENERATOR) $(TECH_DIR))

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

design_list = $(if $(wildcard $(DESIGN_JSON)),$(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))[sys.argv[2]] or []))' $(DESIGN_JSON) $(1)))
SYNTH_INPUTS = $(SYNTHESIS_SCRIPT) tools/tools.mk $(DESIGN_JSON) $(call design_list,files) \
               $(foreach dir,$(call design_list,inc),$(wildcard $(dir)/*)) \
               $(wildcard constraints/*.sdc) /opt/signoff/sdc.tcl $(TECH_OUTPUTS)

synth: tech
	@test -f $(DESIGN_JSON) || { echo "synth: $(DESIGN_JSON) is missing"; exit 1; }
	@mkdir -p $(SYNTH_DIR)
	@$(call staged,$(SYNTH_DIR)/.stamp,$(SYNTH_INPUTS),$(SYNTHESIS) --version,$(SYNTH_DIR)/lugo_rake.v,$(call run_synthesis,$(DESIGN_JSON),$(SYNTH_SDC),$(TECH_DIR),$(SYNTH_DIR)) || { tail -20 $(SYNTH_DIR)/synth.log; exit 1; })
	@cat $(SYNTH_DIR)/results.txt

$(SYNTH_DIR)/lugo_rake.v: synth ;

# ----------------------------------------------------------------------------
# Layout
# ----------------------------------------------------------------------------

# The layout stages live in flow/stages.mk, which adds its targets to
# LAYOUT_TARGETS and may point EARLY_INPUT at the placed design.
LAYOUT_TARGETS :=
EARLY_INPUT    := $(SYNTH_DIR)/lugo_rake.v
-include flow/stages.mk
include scripts/checks.mk
include tools/equiv.mk

layout: synth $(LAYOUT_TARGETS)

# A stage writes its DEF beside its database.
%.def: %.odb ;

# ----------------------------------------------------------------------------
# Sign-off
# ----------------------------------------------------------------------------

check-early: synth $(EARLY_INPUT)
	signoff run $(CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out $(SIGNOFF_DIR)/early

# SIGNOFF_OPTIONS takes --record or --release.
SIGNOFF_OPTIONS ?=

signoff: layout
	signoff run $(CONFIG) -j $(THREADS) $(SIGNOFF_OPTIONS) --out $(SIGNOFF_DIR)/lugo_rake

# ----------------------------------------------------------------------------
# Continuous integration
# ----------------------------------------------------------------------------

# An own check may fail only while signoff/pending lists its key.
#   $(call own_check,KEY,COMMAND)
define own_check
if $(2); then echo "$(1): passed"; \
elif grep -qE '^$(1)[[:space:]]' signoff/pending 2>/dev/null; then echo "$(1): open, listed in signoff/pending"; \
else echo "$(1): failed and not listed in signoff/pending"; exit 1; fi
endef

CI_DIR := $(SIGNOFF_DIR)/ci

.PHONY: ci ci-function ci-layout ci-checks

ci: ci-function ci-layout ci-checks

ci-function:
	signoff run $(CONFIG) -j $(THREADS) --only lock,design,bench,coverage,mutants --out $(CI_DIR)/function

ci-layout: final
	signoff run $(CONFIG) -j $(THREADS) --early $(EARLY_INPUT) --out $(CI_DIR)/early
	python3 scripts/flow_gate.py $(LAYOUT_DIR)/final/final.log signoff/pending

ci-checks: final
	@$(call own_check,floorplan_rules,$(MAKE) --no-print-directory floorplan_rules)
	@$(call own_check,scan_shift,$(MAKE) --no-print-directory scan_shift)
	@$(call own_check,utilization,$(MAKE) --no-print-directory utilization)
	@$(call own_check,reset_four_state,$(MAKE) --no-print-directory reset_four_state)
	@$(call own_check,equivalence,$(MAKE) --no-print-directory equiv)
	@$(call own_check,clock_balance,$(MAKE) --no-print-directory clock_balance)
	@$(call own_check,idle_power,$(MAKE) --no-print-directory idle_power)

# Every own check; the correlation checks and the views' read-back add about
# a quarter of an hour, so CI leaves them to releases. The port equivalence
# check needs the base release's commit in the clone's history.
.PHONY: checks
checks: ci-checks
	@$(call own_check,wire_correlation,$(MAKE) --no-print-directory wire_correlation)
	@$(call own_check,stage_correlation,$(MAKE) --no-print-directory stage_correlation)
	@$(call own_check,views,$(MAKE) --no-print-directory views_check)
	@$(call own_check,clock_insertion_delay,$(MAKE) --no-print-directory clock_insertion_delay)
	@$(call own_check,current_density,$(MAKE) --no-print-directory current_density)
	@$(call own_check,port_equivalence,$(MAKE) --no-print-directory port_equivalence)
