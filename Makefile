TOP := vet_engine
TRACKER_SLOTS := 64

BUILD_DIR := build/$(TOP)
FLOW_HOME ?= /opt/orfs/flow
PLATFORM_DIR := $(FLOW_HOME)/platforms/asap7

RTL_FILES := rtl/vet_pkg.sv $(filter-out rtl/vet_pkg.sv,$(sort $(wildcard rtl/*.sv)))
MACRO_MODELS := sim/fakeram_256x64.v sim/fakeregfile_64x64.v
CELL_MODELS := sim/asap7_cells.v
SDC_FUNC := constraints/func.sdc
SDC_SHIFT := constraints/shift.sdc

.PHONY: all synth lint sim model clean
all: synth

include tools/tools.mk
-include flow/flow.mk

synth: $(SYNTH_NETLIST)

lint:
	verilator --lint-only -Wall --top-module $(TOP) -GTRACKER_SLOTS=$(TRACKER_SLOTS) \
	  $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)

# SIMULATION
# Bench files and runs come from design.json, as sign-off reads them
SIM_DIR := $(BUILD_DIR)/sim
DESIGN_JSON := design.json
BENCH_QUERY = python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))'

$(SIM_DIR)/obj/Vvet_tb: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv) | $(DESIGN_JSON)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module vet_tb -Mdir $(SIM_DIR)/obj \
	  $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) \
	  $(shell $(call BENCH_QUERY,"\n".join(d["bench"]["files"])))

sim: $(SIM_DIR)/obj/Vvet_tb
	@$(call BENCH_QUERY,"\n".join(d["bench"]["plusargs"])) > $(SIM_DIR)/runs.txt
	@test -s $(SIM_DIR)/runs.txt || { echo "no bench runs in $(DESIGN_JSON)"; exit 1; }
	@period=$$($(call BENCH_QUERY,d["clocks"][0]["period_ns"])); status=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(SIM_DIR)/$$name.log; \
	  $(SIM_DIR)/obj/Vvet_tb $$args +period_ns=$$period > $$log 2>&1; \
	  if [ "$$(tail -n 1 $$log)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$name"; \
	  else \
	    echo "FAIL $$name (see $$log)"; status=1; \
	  fi; \
	done < $(SIM_DIR)/runs.txt; exit $$status

model:
	$(MAKE) -C model/murphi

clean:
	rm -rf $(BUILD_DIR)

# CHECKS THAT SIGN-OFF DOES NOT MEASURE
.PHONY: check-gating check-vt check-cases

check-gating: $(SYNTH_NETLIST)
	python3 scripts/check_gating.py --min-gated 90 $(SYNTH_NETLIST)

check-vt: $(BUILD_DIR)/final/$(TOP).odb
	python3 scripts/check_vt.py --max-slvt 28 $(BUILD_DIR)/final/$(TOP).def

# Each own check must still fail on its bad input
check-cases:
	@for case in "check_gating.py --min-gated 90 tests/cases/gating_ungated.v" \
	             "check_gating.py --min-gated 90 tests/cases/gating_unparsed.v" \
	             "check_vt.py --max-slvt 28 tests/cases/vt_slvt.v" \
	             "check_vt.py --max-slvt 28 tests/cases/vt_slvt.def" \
	             "check_vt.py --max-slvt 28 tests/cases/vt_unparsed.def" \
	             "check_clock.py --reports tests/cases/check_clock_bad --plan doc/trunk_plan.rst"; do \
	  if python3 scripts/$$case > /dev/null 2>&1; then echo "FAIL: $$case passed"; exit 1; fi; \
	  echo "caught: $$case"; \
	done

# SIGN-OFF STEPS
SIGNOFF_CONFIG := signoff/vet_engine.toml
SIGNOFF_OUT := build/signoff
.PHONY: check-function check-early check-layout

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,mutants --out $(SIGNOFF_OUT)/function

check-early: $(BUILD_DIR)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/$(TOP).def --out $(SIGNOFF_OUT)/early

check-layout: $(BUILD_DIR)/final/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) -j 4 --only placement,macros,grid,routing,slack,electrical,sdc,constrained,exceptions \
	  --out $(SIGNOFF_OUT)/layout

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one landing shows all that is open
CHECK_STEPS := check-function final check-early check_floorplan check-layout check-gating check-vt check_clock check-cases

.PHONY: check

check:
	@passed=0; failed=0; \
	for step in $(CHECK_STEPS); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "pass: $$step"; \
	  else failed=$$((failed + 1)); echo "FAIL: $$step"; fi; \
	done; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
