# ============================================================================
# checks.mk
# The project's own checks of targets beyond sign-off
# ============================================================================

# Each check prints one line per item and ends with "KEY: PASS" or
# "KEY: FAIL reason", and fails make on a miss or a fault of its run.

PDK_ROOT     ?= /opt/pdk
KIT_VERILOG  := $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/verilog
SRAM_MODEL   := tb/models/sky130_sram_2kbyte_1rw1r_32x512_8.v
CHECKS_DIR   := build/checks

.PHONY: reset_four_state clock_balance idle_power idle_activity wire_correlation stage_correlation current_density

# Every input file must exist: $(call need_files,KEY,FILES)
define need_files
for path in $(2); do \
  test -f "$$path" || { echo "$(1): FAIL missing $$path"; exit 1; }; \
done
endef

# ----------------------------------------------------------------------------
# Four-state reset simulation
# ----------------------------------------------------------------------------

# FOUR_STATE_RTL replaces the design's files, for a deliberately broken copy.
FOUR_STATE_DIR   ?= $(CHECKS_DIR)/reset_four_state
FOUR_STATE_RTL   ?= $(call design_list,files)
FOUR_STATE_BENCH := tests/reset_four_state/reset_four_state_tb.sv
FOUR_STATE_LIMIT ?= 900

reset_four_state:
	@mkdir -p $(FOUR_STATE_DIR)
	@$(call need_files,$@,$(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v $(SRAM_MODEL) $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH) scripts/reset_four_state.tcl)
	@test -n "$(strip $(FOUR_STATE_RTL))" || { echo "$@: FAIL no RTL files"; exit 1; }
	@printf '%s\n' +define+FUNCTIONAL +define+UNIT_DELAY= $(KIT_VERILOG)/primitives.v $(KIT_VERILOG)/sky130_fd_sc_hd.v \
	    $(SRAM_MODEL) $(FOUR_STATE_RTL) $(FOUR_STATE_BENCH) > $(FOUR_STATE_DIR)/files.f
	@status=0; \
	timeout $(FOUR_STATE_LIMIT) $(call run_simulation,$(FOUR_STATE_DIR)/files.f,reset_four_state_tb,1) \
	    > $(FOUR_STATE_DIR)/simulation.log 2>&1 || status=$$?; \
	tclsh scripts/reset_four_state.tcl $(FOUR_STATE_DIR)/simulation.log $$status

# ----------------------------------------------------------------------------
# Clock balance
# ----------------------------------------------------------------------------

# The latest routed database, else the clock-tree stage's
BALANCE_DIR   ?= $(CHECKS_DIR)/clock_balance
BALANCE_DEF   ?= $(firstword $(wildcard build/layout/final/lugo_rake.def build/layout/5_route/route.def) build/layout/4_cts/cts.def)
BALANCE_LIMIT ?= 1200

clock_balance:
	@mkdir -p $(BALANCE_DIR)
	@$(call need_files,$@,$(BALANCE_DEF) scripts/clock_balance.tcl scripts/check_setup.tcl)
	@echo "database: $(BALANCE_DEF)"
	@failed=""; \
	for corner in slow fast; do \
	  status=0; \
	  CHECK_DEF=$(BALANCE_DEF) CHECK_CORNER=$$corner CHECK_WORK=$(BALANCE_DIR) timeout $(BALANCE_LIMIT) $(ROUTER) -no_init -exit \
	      scripts/clock_balance.tcl > $(BALANCE_DIR)/$$corner.log 2>&1 || status=$$?; \
	  grep -E '^(clk|sample_clk|parasitics|[0-9]+ clock pins) ' $(BALANCE_DIR)/$$corner.log || true; \
	  verdict=$$(grep -E '^corner '$$corner': (PASS|FAIL)' $(BALANCE_DIR)/$$corner.log | tail -n 1 || true); \
	  if [ -z "$$verdict" ]; then \
	    if [ $$status = 124 ]; then verdict="corner $$corner: FAIL timed out"; \
	    else verdict="corner $$corner: FAIL ended without a verdict (status $$status, see $(BALANCE_DIR)/$$corner.log)"; fi; \
	  fi; \
	  echo "$$verdict"; \
	  case "$$verdict" in *": PASS") [ $$status = 0 ] || failed="$$failed $$corner";; *) failed="$$failed $$corner";; esac; \
	done; \
	if [ -n "$$failed" ]; then echo "clock_balance: FAIL at$$failed"; exit 1; fi; \
	echo "clock_balance: PASS"

# ----------------------------------------------------------------------------
# DRX-idle power
# ----------------------------------------------------------------------------

# The final layout's netlist runs the testbench when it exists; until then
# the RTL does, and its activity is mapped onto the synthesized netlist.
POWER_DIR       ?= $(CHECKS_DIR)/idle_power
POWER_FINAL_DEF ?= build/layout/final/lugo_rake.def
POWER_SYNTH     ?= build/synth/lugo_rake.v
POWER_CASES     ?= tests/cases
POWER_LIMIT     ?= 3600
POWER_SOURCE    := $(if $(wildcard $(POWER_FINAL_DEF)),final,synthesized)
POWER_RUN_DIR   := $(POWER_DIR)/$(POWER_SOURCE)
POWER_BENCH      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')

# The netlist runs on cell models built from the typical Liberty at run time,
# whose registers update at the end of the time step, so that the clock
# tree's buffers cause no races; the clock gates have models of their own.
POWER_LIB    ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib
POWER_CELLS   = tests/idle_power/clock_gate_cells.v $(SRAM_MODEL)
TCLLIB_DIR   := $(shell echo 'puts [file dirname [file dirname [lindex [package ifneeded json [package require json]] end]]]' | tclsh 2>/dev/null)
POWER_DESIGN  = $(if $(filter final,$(POWER_SOURCE)),$(POWER_RUN_DIR)/cells.v $(POWER_RUN_DIR)/netlist.v,$(call design_list,files))

idle_activity:
	@mkdir -p $(POWER_RUN_DIR)/run
	@$(call need_files,idle_power,$(POWER_CELLS) $(POWER_BENCH) tests/idle_power/activity_window.sv \
	    $(POWER_CASES)/idle/case.hex $(POWER_CASES)/workload/case.hex \
	    $(if $(filter final,$(POWER_SOURCE)),$(POWER_FINAL_DEF) $(POWER_LIB),$(POWER_SYNTH) $(call design_list,files)))
	@echo "activity: $(POWER_SOURCE) $(if $(filter final,$(POWER_SOURCE)),netlist of $(POWER_FINAL_DEF),RTL for $(POWER_SYNTH))"
	@if [ $(POWER_SOURCE) = final ]; then \
	  POWER_DEF=$(POWER_FINAL_DEF) POWER_NETLIST_OUT=$(POWER_RUN_DIR)/netlist.v \
	    timeout $(POWER_LIMIT) $(ROUTER) -no_init -exit scripts/layout_netlist.tcl > $(POWER_RUN_DIR)/netlist.log 2>&1 \
	    || { tail -n 20 $(POWER_RUN_DIR)/netlist.log; echo "idle_power: FAIL no netlist from $(POWER_FINAL_DEF)"; exit 1; }; \
	  TMPDIR=/tmp timeout $(POWER_LIMIT) yosys -q -p "read_liberty -ignore_miss_func $(POWER_LIB); write_verilog -noattr $(POWER_RUN_DIR)/cells.v" \
	    > $(POWER_RUN_DIR)/cells.log 2>&1 || { tail -n 20 $(POWER_RUN_DIR)/cells.log; echo "idle_power: FAIL no cell models"; exit 1; }; \
	fi
	@timeout $(POWER_LIMIT) $(run_bench_build) --binary --timing --trace-saif --trace-underscore -Wno-fatal -Wno-lint -Wno-style \
	    -j $(THREADS) --x-initial unique --x-assign unique --top-module lugo_rake_tb \
	    $(POWER_CELLS) $(POWER_DESIGN) $(POWER_BENCH) tests/idle_power/activity_window.sv \
	    --Mdir $(POWER_RUN_DIR)/obj -o ../simulation > $(POWER_RUN_DIR)/build.log 2>&1 \
	    || { tail -n 20 $(POWER_RUN_DIR)/build.log; echo "idle_power: FAIL the testbench did not build"; exit 1; }
	@ln -sfn $(abspath $(dir $(POWER_CASES))) $(POWER_RUN_DIR)/run/tests
	@rm -f $(POWER_RUN_DIR)/run/*.saif
	@cd $(POWER_RUN_DIR)/run && \
	for run in idle:idle workload:full; do \
	  test=$${run%%:*}; window=$${run##*:}; \
	  { timeout $(POWER_LIMIT) ../simulation +verilator+rand+reset+2 +verilator+seed+1 +test=$$test \
	      +window=$$window +activity_file=$$test.saif > $$test.log 2>&1; echo "EXIT $$?" >> $$test.log; } & \
	done; \
	wait; \
	for test in idle workload; do grep -E '^(WINDOW|BENCH FAIL|EXIT)' $$test.log | sed "s/^/$$test: /" || true; done

idle_power: idle_activity
	@status=0; \
	POWER_DIR=$(POWER_RUN_DIR) TCLLIBPATH=$(TCLLIB_DIR) \
	$(if $(filter final,$(POWER_SOURCE)),POWER_DEF=$(POWER_FINAL_DEF),POWER_NETLIST=$(POWER_SYNTH)) \
	POWER_IDLE=$(POWER_RUN_DIR)/run/idle.saif POWER_IDLE_LOG=$(POWER_RUN_DIR)/run/idle.log \
	POWER_FULL=$(POWER_RUN_DIR)/run/workload.saif POWER_FULL_LOG=$(POWER_RUN_DIR)/run/workload.log \
	    timeout $(POWER_LIMIT) $(ROUTER) -no_init -exit scripts/idle_power.tcl > $(POWER_RUN_DIR)/power.log 2>&1 || status=$$?; \
	grep -E '^(design|idle|full|ratio) ' $(POWER_RUN_DIR)/power.log || true; \
	tail -n 1 $(POWER_RUN_DIR)/power.log | grep -E '^idle_power: (PASS|FAIL)' \
	    || { [ $$status = 124 ] && echo "idle_power: FAIL the power run timed out" || echo "idle_power: FAIL the power run ended without a verdict (status $$status)"; exit 1; }; \
	exit $$status

# ----------------------------------------------------------------------------
# Wire and stage correlation
# ----------------------------------------------------------------------------

# Wire correlation compares the estimate on the global routes that the final
# database keeps with the flow's extraction of that database. Stage
# correlation reads the router's own databases, since only these keep the
# global routes from which the stages estimate.
WIRE_DIR   ?= $(CHECKS_DIR)/wire_correlation
WIRE_DB    ?= build/layout/final/lugo_rake.odb
WIRE_SPEF  ?= $(dir $(WIRE_DB))lugo_rake.slow.spef
WIRE_RUN   ?=
WIRE_FIT   ?= routed
WIRE_LIMIT ?= 1800

wire_correlation:
	@mkdir -p $(WIRE_DIR)
	@$(call need_files,$@,$(WIRE_DB) $(WIRE_SPEF) $(TECH_DIR)/set_rc.tcl $(TECH_DIR)/set_rc_placement.tcl $(TECH_DIR)/rc_kit.txt \
	    scripts/wire_parasitics.tcl scripts/wire_correlation.tcl scripts/check_setup.tcl)
	@echo "database: $(WIRE_DB)"
	@rm -f $(WIRE_DIR)/*.spef $(WIRE_DIR)/*.txt $(WIRE_DIR)/correlation.rst
	@CHECK_DB=$(WIRE_DB) CHECK_OUT=$(WIRE_DIR) TECH_DIR=$(TECH_DIR) timeout $(WIRE_LIMIT) $(call run_router,scripts/wire_parasitics.tcl,$(WIRE_DIR)/parasitics.log) \
	    > $(WIRE_DIR)/parasitics.out 2>&1 || { status=$$?; \
	    [ $$status = 124 ] && echo "$@: FAIL the parasitics run timed out" \
	    || echo "$@: FAIL the parasitics run failed: $$(grep -m1 -E '^(Error|\[ERROR)' $(WIRE_DIR)/parasitics.out || echo status $$status)"; exit 1; }
	@timeout $(WIRE_LIMIT) tclsh scripts/wire_correlation.tcl -run '$(WIRE_RUN)' -fit $(WIRE_FIT) $(WIRE_DIR) $(WIRE_DB) $(WIRE_SPEF)

# Writes the fit of the last wire_correlation into the technology set-up's
# source; RC_FIT_OPTIONS=-steiner takes only its values on placed nets.
.PHONY: rc_fit
rc_fit:
	@$(call need_files,$@,$(WIRE_DIR)/correlation.rst flow/tech/fit_rc.tcl)
	@tclsh flow/tech/fit_rc.tcl $(RC_FIT_OPTIONS) $(WIRE_DIR)/correlation.rst flow/tech/rc_fit.tcl

STAGE_DIR     ?= $(CHECKS_DIR)/stage_correlation
STAGE_DBS     ?= placement=build/layout/3_place/place.odb cts=build/layout/4_cts/cts.odb \
                 global_route=build/layout/5_route/global.odb
STAGE_SIGNOFF ?= build/layout/final/lugo_rake.def
STAGE_MARGINS ?= build/tech/margins.tcl
STAGE_LIMIT   ?= 1800

stage_correlation:
	@mkdir -p $(STAGE_DIR)
	@$(call need_files,$@,$(foreach entry,$(STAGE_DBS),$(lastword $(subst =, ,$(entry)))) $(STAGE_SIGNOFF) $(STAGE_MARGINS) \
	    scripts/endpoint_slacks.tcl scripts/stage_correlation.tcl scripts/check_setup.tcl)
	@rm -f $(STAGE_DIR)/*.txt
	@for entry in $(STAGE_DBS); do \
	  stage=$${entry%%=*}; database=$${entry#*=}; \
	  echo "$$stage: $$database"; \
	  CHECK_STAGE=$$stage CHECK_DB=$$database CHECK_OUT=$(STAGE_DIR)/$$stage.txt \
	      timeout $(STAGE_LIMIT) $(call run_router,scripts/endpoint_slacks.tcl,$(STAGE_DIR)/$$stage.log) \
	      > $(STAGE_DIR)/$$stage.out 2>&1 || { status=$$?; \
	      echo "$@: FAIL the $$stage timing run $$([ $$status = 124 ] && echo timed out || grep -m1 -E '^(Error|\[ERROR)' $(STAGE_DIR)/$$stage.out || echo failed with status $$status)"; exit 1; }; \
	done
	@echo "signoff: $(STAGE_SIGNOFF)"
	@CHECK_STAGE=signoff CHECK_DEF=$(STAGE_SIGNOFF) CHECK_OUT=$(STAGE_DIR)/signoff.txt \
	    timeout $(STAGE_LIMIT) $(ROUTER) -no_init -exit -threads $(THREADS) scripts/endpoint_slacks.tcl \
	    > $(STAGE_DIR)/signoff.log 2>&1 || { status=$$?; \
	    echo "$@: FAIL the sign-off timing run $$([ $$status = 124 ] && echo timed out || grep -m1 -E '^(Error|\[ERROR)' $(STAGE_DIR)/signoff.log || echo failed with status $$status)"; exit 1; }
	@tclsh scripts/stage_correlation.tcl $(STAGE_MARGINS) $(STAGE_DIR)/signoff.txt \
	    $(foreach entry,$(STAGE_DBS),$(firstword $(subst =, ,$(entry)))=$(STAGE_DIR)/$(firstword $(subst =, ,$(entry))).txt)

# Wire delay of the worst paths, from which the technology set-up derives
# the stage margins
PATH_DIR   ?= $(CHECKS_DIR)/path_wire_delay
PATH_DEF   ?= build/layout/final/lugo_rake.def
PATH_LIMIT ?= 1800

.PHONY: path_wire_delay
path_wire_delay:
	@mkdir -p $(PATH_DIR)
	@$(call need_files,$@,$(PATH_DEF) scripts/endpoint_slacks.tcl scripts/path_wire_delay.tcl scripts/check_setup.tcl)
	@rm -f $(PATH_DIR)/*.txt
	@for stage in signoff no_wires; do \
	  CHECK_STAGE=$$stage CHECK_DEF=$(PATH_DEF) CHECK_OUT=$(PATH_DIR)/$$stage.txt \
	      timeout $(PATH_LIMIT) $(ROUTER) -no_init -exit -threads $(THREADS) scripts/endpoint_slacks.tcl \
	      > $(PATH_DIR)/$$stage.log 2>&1 || { status=$$?; \
	      echo "$@: FAIL the $$stage timing run $$([ $$status = 124 ] && echo timed out || grep -m1 -E '^(Error|\[ERROR)' $(PATH_DIR)/$$stage.log || echo failed with status $$status)"; exit 1; }; \
	done
	@tclsh scripts/path_wire_delay.tcl $(PATH_DIR)/signoff.txt $(PATH_DIR)/no_wires.txt

# ----------------------------------------------------------------------------
# Clock insertion delay
# ----------------------------------------------------------------------------

# Sign-off's mean clk arrival and the slow view's largest clk tree path, from
# the sign-off run and the views of the same layout
DELAY_REPORT ?= $(SIGNOFF_DIR)/lugo_rake/report.json
DELAY_LIB    ?= $(VIEWS_DIR)/lugo_rake.slow.lib

.PHONY: clock_insertion_delay
clock_insertion_delay:
	@$(call need_files,$@,$(DELAY_REPORT) $(DELAY_LIB) scripts/clock_insertion_delay.py)
	@python3 scripts/clock_insertion_delay.py $(DELAY_REPORT) $(DELAY_LIB)

# ----------------------------------------------------------------------------
# Supply current density
# ----------------------------------------------------------------------------

# Sign-off's static IR run writes each supply segment's current and judges
# none of them. Its layout must be the final one, so the two DEFs are
# compared first.
EM_DIR       ?= $(CHECKS_DIR)/current_density
EM_IR_DIR    ?= $(SIGNOFF_DIR)/lugo_rake/ir
EM_IR_DEF    ?= $(SIGNOFF_DIR)/lugo_rake/layout/final.def
EM_DB        ?= build/layout/final/lugo_rake.odb
EM_DEF       ?= build/layout/final/lugo_rake.def
EM_TECH_LEF  ?= $(PDK_ROOT)/sky130A/libs.ref/sky130_fd_sc_hd/techlef/sky130_fd_sc_hd__nom.tlef
EM_LIMIT     ?= 900

current_density:
	@mkdir -p $(EM_DIR)
	@$(call need_files,$@,$(EM_DB) $(EM_DEF) $(EM_IR_DEF) $(EM_TECH_LEF) $(EM_IR_DIR)/VDD.current.csv $(EM_IR_DIR)/VSS.current.csv \
	    scripts/supply_shapes.tcl scripts/current_density.py)
	@cmp -s $(EM_DEF) $(EM_IR_DEF) || { echo "$@: FAIL sign-off's currents are of another layout ($(EM_IR_DEF) differs from $(EM_DEF))"; exit 1; }
	@echo "database: $(EM_DB)"
	@rm -f $(EM_DIR)/shapes.txt
	@SHAPES_DB=$(EM_DB) SHAPES_OUT=$(EM_DIR)/shapes.txt timeout $(EM_LIMIT) $(ROUTER) -no_init -exit scripts/supply_shapes.tcl \
	    > $(EM_DIR)/shapes.log 2>&1 || { status=$$?; \
	    echo "$@: FAIL the shape run $$([ $$status = 124 ] && echo timed out || grep -m1 -E '^(Error|\[ERROR)' $(EM_DIR)/shapes.log || echo failed with status $$status)"; exit 1; }
	@timeout $(EM_LIMIT) python3 scripts/current_density.py $(EM_TECH_LEF) $(EM_DIR)/shapes.txt \
	    $(EM_IR_DIR)/VDD.current.csv $(EM_IR_DIR)/VSS.current.csv | tee $(EM_DIR)/report.txt

# ----------------------------------------------------------------------------
# Port equivalence
# ----------------------------------------------------------------------------

# The testbench runs on the RTL of PORT_BASE and on that of PORT_RTL_DIR (a
# folder with design.json and rtl/, the checkout by default), and every port
# must hold the same value at every clock edge. Both builds take the
# checkout's testbench and cases, so the stimulus is the same.
.PHONY: port_equivalence

PORT_DIR       ?= $(CHECKS_DIR)/port_equivalence
PORT_BASE      ?= d98e6ef
PORT_RTL_DIR   ?= .
PORT_SEED      ?= 1
PORT_LIMIT     ?= 600
PORT_RUN_LIMIT ?= 300
PORT_FAULTS    ?= tests/port_trace/base_faults.txt
PORT_CELLS     := tests/idle_power/clock_gate_cells.v $(SRAM_MODEL)
PORT_BENCH      = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(DESIGN_JSON)"))["bench"]["files"]))')
PORT_PERIOD     = $(shell python3 -c 'import json; print(json.load(open("$(DESIGN_JSON)"))["clocks"][0]["period_ns"])')

port_equivalence:
	@$(call need_files,$@,$(PORT_CELLS) $(PORT_BENCH) tests/port_trace/port_trace.sv scripts/port_compare.py $(PORT_FAULTS) $(PORT_RTL_DIR)/design.json)
	@git rev-parse -q --verify '$(PORT_BASE)^{commit}' > /dev/null || { echo "$@: FAIL $(PORT_BASE) is no commit"; exit 1; }
	@rm -rf $(PORT_DIR)/base $(PORT_DIR)/design $(PORT_DIR)/runs
	@mkdir -p $(PORT_DIR)/base/source $(PORT_DIR)/design $(PORT_DIR)/runs/base $(PORT_DIR)/runs/design
	@git archive $(PORT_BASE) design.json rtl | tar -x -C $(PORT_DIR)/base/source \
	    || { echo "$@: FAIL no design.json and rtl/ in $(PORT_BASE)"; exit 1; }
	@echo "base: $(PORT_BASE) ($$(git rev-parse --short '$(PORT_BASE)^{commit}')), design: $(abspath $(PORT_RTL_DIR))"

# Both builds at once, half the threads each
	@for side in base design; do \
	  root=$$([ $$side = base ] && echo $(PORT_DIR)/base/source || echo $(PORT_RTL_DIR)); \
	  files=$$(python3 scripts/port_compare.py files $$root); \
	  { status=0; \
	    timeout $(PORT_LIMIT) $(run_bench_build) --binary --timing -Wno-fatal -Wno-lint -Wno-style \
	        -j $$(( ($(THREADS) + 1) / 2 )) --x-initial unique --x-assign unique --top-module lugo_rake_tb \
	        $(PORT_CELLS) $$files $(PORT_BENCH) tests/port_trace/port_trace.sv \
	        --Mdir $(PORT_DIR)/$$side/obj -o ../simulation > $(PORT_DIR)/$$side/build.log 2>&1 || status=$$?; \
	    echo $$status > $(PORT_DIR)/$$side/build.status; } & \
	done; \
	wait
	@for side in base design; do \
	  status=$$(cat $(PORT_DIR)/$$side/build.status); \
	  [ "$$status" = 0 ] && [ -x $(PORT_DIR)/$$side/simulation ] || { tail -n 20 $(PORT_DIR)/$$side/build.log; \
	    echo "$@: FAIL the $$side testbench did not build ($$([ $$status = 124 ] && echo timed out || echo status $$status))"; exit 1; }; \
	done

# Registers without a reset start from random values, of one seed on both
# sides. The run's own plusargs follow, and the clock period comes last, as
# in sign-off's bench runs.
	@python3 scripts/port_compare.py runs $(DESIGN_JSON) --faults $(PORT_FAULTS) > $(PORT_DIR)/runs.txt
	@while read -r name plusargs; do \
	  for side in base design; do \
	    while [ $$(jobs -rp | wc -l) -ge $(THREADS) ]; do wait -n || true; done; \
	    { status=0; \
	      timeout $(PORT_RUN_LIMIT) $(PORT_DIR)/$$side/simulation +verilator+seed+$(PORT_SEED) +verilator+rand+reset+2 \
	          +port_trace=$(PORT_DIR)/runs/$$side/$$name.trace $$plusargs +period_ns=$(PORT_PERIOD) \
	          < /dev/null > $(PORT_DIR)/runs/$$side/$$name.log 2>&1 || status=$$?; \
	      echo $$status > $(PORT_DIR)/runs/$$side/$$name.status; } & \
	  done; \
	done < $(PORT_DIR)/runs.txt; \
	wait
	@python3 scripts/port_compare.py compare $(DESIGN_JSON) $(PORT_DIR) $(PORT_DIR)/base/source $(PORT_RTL_DIR) --faults $(PORT_FAULTS)
