# ============================================================================
# equiv.mk
# Equivalence of the RTL and a gate netlist
# ============================================================================

# Included by the Makefile after the layout stages, for design_list, BUILD,
# SYNTH_DIR, TECH_DIR, THREADS and run_equivalence.

EQUIV_TOP          := lugo_rake
EQUIV_NETLIST      ?= $(BUILD)/layout/final/$(EQUIV_TOP).v
EQUIV_RUN          ?= final
EQUIV_HINTS        ?= $(SYNTH_DIR)/stages
EQUIV_SOURCES      ?= $(call design_list,files)
EQUIV_SCAN_OUTPUTS ?= scan_out
EQUIV_CONSTANTS    ?= scan_en=0
EQUIV_BUDGET       ?= 900
EQUIV_MEMORY_GB    ?= 16
EQUIV_DIR           = $(BUILD)/equiv/$(EQUIV_RUN)
EQUIV_HELPER       := tools/equiv.py
EQUIV_MERGE        := scripts/merge_gate_copies.py

.PHONY: equiv

# ----------------------------------------------------------------------------
# Reference, netlist copy and job
# ----------------------------------------------------------------------------

# eqcheck refuses a path through a link and inputs in its working folder, so
# it runs in the resolved run folder and reads everything from inputs/ below.
equiv:
	@for path in $(DESIGN_JSON) $(EQUIV_NETLIST) $(EQUIV_HINTS)/hints.lec $(TECH_DIR)/kit.tcl $(EQUIV_MERGE) $(EQUIV_SOURCES); do \
	  test -f "$$path" || { echo "equiv: FAIL missing $$path"; exit 1; }; \
	done
	@for tool in $(SYNTHESIS) $(EQUIVALENCE) python3 tclsh timeout; do \
	  command -v $$tool > /dev/null || { echo "equiv: FAIL no $$tool on PATH"; exit 1; }; \
	done
	@mkdir -p $(EQUIV_DIR)
	@run=$$(realpath $(EQUIV_DIR)); \
	rm -rf $$run/inputs $$run/report.json $$run/eqcheck.log; \
	mkdir -p $$run/inputs; \
	\
	cp $(EQUIV_NETLIST) $$run/inputs/netlist_full.v; \
	sha256sum $$run/inputs/netlist_full.v | sed 's|  .*|  $(EQUIV_NETLIST)|' > $$run/netlist.sha256; \
	python3 $(EQUIV_HELPER) remove-ports --top $(EQUIV_TOP) $(foreach port,$(EQUIV_SCAN_OUTPUTS),--port $(port)) \
	    $$run/inputs/netlist_full.v $$run/inputs/netlist_ports.v; \
	python3 $(EQUIV_MERGE) $$run/inputs/netlist_ports.v $$run/inputs/netlist.v || exit 1; \
	rm -f $$run/inputs/netlist_ports.v; \
	cp -r $(EQUIV_HINTS) $$run/inputs/stages; \
	\
	read -r slow_library sram_library <<< "$$(tclsh <<< 'source $(TECH_DIR)/kit.tcl; puts "$$tech(lib_slow) $$tech(sram_lib_run)"')"; \
	slow_library=$$(realpath $$slow_library); \
	sram_library=$$(realpath $$sram_library); \
	read_options=$$(python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	    print(" ".join(["-I " + d for d in design.get("inc") or []] + ["-D " + d for d in design.get("defines") or []]))' $(DESIGN_JSON)); \
	$(SYNTHESIS) ref --top $(EQUIV_TOP) --lib $$slow_library --lib $$sram_library --ignore-assertions \
	    $(foreach port,$(EQUIV_SCAN_OUTPUTS),--remove-port $(port)) $$read_options --threads $(THREADS) \
	    --findings $$run/inputs/findings.txt -o $$run/inputs/reference.v $(EQUIV_SOURCES) > $$run/reference.log 2>&1 \
	  || { tail -n 20 $$run/reference.log; echo "equiv: FAIL the reference was not written"; exit 1; }; \
	\
	python3 $(EQUIV_HELPER) job --design $(DESIGN_JSON) --run-record $(SYNTH_DIR)/run.json \
	    --reference inputs/reference.v --netlist inputs/netlist.v --hints inputs/stages \
	    --liberty $$slow_library --liberty $$sram_library $(foreach constant,$(EQUIV_CONSTANTS),--constant $(constant)) \
	    --threads $(THREADS) --budget $(EQUIV_BUDGET) --memory $(EQUIV_MEMORY_GB) $$run/job.yaml; \
	\
	status=0; \
	( cd $$run && timeout $$(( $(EQUIV_BUDGET) + 300 )) $(call run_equivalence,job.yaml) ) > $$run/eqcheck.out 2>&1 || status=$$?; \
	python3 $(EQUIV_HELPER) verdict --report $$run/report.json --netlist $$run/inputs/netlist.v \
	    --exit-code $$status --label $(EQUIV_NETLIST)
