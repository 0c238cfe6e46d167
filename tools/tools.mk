# ============================================================================
# tools.mk
# Commands of synthesis, the router, the simulator and equivalence
# ============================================================================

THREADS ?= 4

# ----------------------------------------------------------------------------
# Synthesis
# ----------------------------------------------------------------------------

# $(call run_synthesis,DESIGN_JSON,SDC,TECH_DIR,OUT_DIR)
SYNTHESIS        = gatesyn
SYNTHESIS_SCRIPT = tools/synth.tcl
run_synthesis    = $(SYNTHESIS) --run-record $(4)/run.json $(SYNTHESIS_SCRIPT) $(1) $(2) $(3) $(4) > $(4)/synth.log 2>&1

# ----------------------------------------------------------------------------
# Router
# ----------------------------------------------------------------------------

# $(call run_router,SCRIPT,LOG)
ROUTER     = laypnr
run_router = $(ROUTER) -no_init -no_splash -exit -threads $(THREADS) -log $(2) $(1)

# ----------------------------------------------------------------------------
# Simulator
# ----------------------------------------------------------------------------

# $(call run_simulation,FILE_LIST,TOP,SEED)
SIMULATOR      = poppy
run_simulation = $(SIMULATOR) sim -f $(1) --top $(2) --seed $(3)

# Compiled bench for long netlist runs, with Verilator's options
run_bench_build = $(SIMULATOR) verilate

# ----------------------------------------------------------------------------
# Equivalence
# ----------------------------------------------------------------------------

# $(call run_equivalence,JOB)
EQUIVALENCE     = eqcheck
run_equivalence = $(EQUIVALENCE) --config $(1)
