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
