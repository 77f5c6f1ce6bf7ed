TOP := vet_engine
TRACKER_SLOTS := 64

# SPEED GRADES
# One RTL, two sign-off levels: vet_engine at 851 ps (the default) and
# vet_engine_1300 at 769 ps, each with its own build folder, design file,
# sign-off configuration and flow settings (make GRADE=1300 ...)
GRADE ?= 851
ifeq ($(GRADE),851)
LEVEL := vet_engine
CORE_PERIOD_PS := 851
DESIGN_JSON := design.json
GRADE_SETTINGS :=
TRUNK_ARRIVALS := Planned arrivals
CELL_FLAVOURS := L
LAYOUT_PICTURE := runs/layout.png
else ifeq ($(GRADE),1300)
LEVEL := vet_engine_1300
CORE_PERIOD_PS := 769
DESIGN_JSON := design_1300.json
GRADE_SETTINGS := flow/grade_1300.tcl
TRUNK_ARRIVALS := Planned arrivals, vet_engine_1300
CELL_FLAVOURS := L SL
LAYOUT_PICTURE := runs/layout_1300.png
else
$(error GRADE is 851 or 1300, not '$(GRADE)')
endif

# The functional SDC takes the clk_core period from the environment
export CORE_PERIOD_PS
export GRADE_SETTINGS

BUILD_DIR := build/$(LEVEL)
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
-include flow/views.mk

synth: $(SYNTH_NETLIST)

lint:
	verilator --lint-only -Wall --top-module $(TOP) -GTRACKER_SLOTS=$(TRACKER_SLOTS) \
	  $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS)

# SIMULATION
# Bench files and runs come from design.json, as sign-off reads them. The
# simulator prints its own report lines, starting "- ", after the bench's last line.
SIM_DIR := $(BUILD_DIR)/sim
BENCH_QUERY = python3 -c 'import json; d = json.load(open("$(DESIGN_JSON)")); print($(1))'

$(SIM_DIR)/obj/Vvet_tb: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv) | $(DESIGN_JSON)
	@mkdir -p $(SIM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module vet_tb -Mdir $(SIM_DIR)/obj \
	  $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) \
	  $(shell $(call BENCH_QUERY,"\n".join(d["bench"]["files"])))

define run_bench
	@period=$$($(call BENCH_QUERY,d["clocks"][0]["period_ns"])); status=0; \
	while read -r args; do \
	  name=$$(echo $$args | tr -d '+' | tr ' ' ','); \
	  log=$(dir $(1))$$name.log; \
	  $(2) $$args +period_ns=$$period > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	    echo "pass $$name"; \
	  else \
	    echo "FAIL $$name (see $$log)"; grep -h '^FIGURE\|ERROR' $$log | head -n 5; status=1; \
	  fi; \
	done < $(1); exit $$status
endef

sim: $(SIM_DIR)/obj/Vvet_tb
	@$(call BENCH_QUERY,"\n".join(d["bench"]["plusargs"])) > $(SIM_DIR)/runs.txt
	@test -s $(SIM_DIR)/runs.txt || { echo "no bench runs in $(DESIGN_JSON)"; exit 1; }
	$(call run_bench,$(SIM_DIR)/runs.txt,$(SIM_DIR)/obj/Vvet_tb)

# The same runs with the checkers at the gate cells and macros (the extra bench
# of sign-off) and a checker of each regional gate against its region's busy,
# wake and idle terms, which only the RTL keeps by name
SIM_GATES_DIR := $(BUILD_DIR)/sim_gates

$(SIM_GATES_DIR)/obj/Vvet_tb: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv) | $(DESIGN_JSON)
	@mkdir -p $(SIM_GATES_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --top-module vet_tb -Mdir $(SIM_GATES_DIR)/obj \
	  $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) \
	  $(shell $(call BENCH_QUERY,"\n".join(d["bench"]["files"]))) tb/vet_tb_gates.sv tb/vet_tb_gate_terms.sv

.PHONY: sim-gates
sim-gates: $(SIM_GATES_DIR)/obj/Vvet_tb
	@$(call BENCH_QUERY,"\n".join(d["bench"]["plusargs"])) > $(SIM_GATES_DIR)/runs.txt
	$(call run_bench,$(SIM_GATES_DIR)/runs.txt,$(SIM_GATES_DIR)/obj/Vvet_tb)

model:
	$(MAKE) -C model/murphi

# RANDOM STARTS OF THE BENCH
# One bench run from many random starts of every variable, as the gate-level
# runs of sign-off make them, on the RTL (outside CI)
RANDOM_DIR := $(BUILD_DIR)/sim_random
RANDOM_TEST ?= backpressure,write_credits
RANDOM_SEEDS ?= $(shell seq 1 24)

$(RANDOM_DIR)/obj/Vvet_tb: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv) | $(DESIGN_JSON)
	@mkdir -p $(RANDOM_DIR)
	verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique --top-module vet_tb \
	  -Mdir $(RANDOM_DIR)/obj $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) \
	  $(shell $(call BENCH_QUERY,"\n".join(d["bench"]["files"]))) > $(RANDOM_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(RANDOM_DIR)/build.log; exit 1; }

.PHONY: sim-random
sim-random: $(RANDOM_DIR)/obj/Vvet_tb
	@period=$$($(call BENCH_QUERY,d["clocks"][0]["period_ns"])); status=0; \
	for seed in $(RANDOM_SEEDS); do \
	  log=$(RANDOM_DIR)/seed$$seed.log; \
	  $< +verilator+seed+1 +test=$(RANDOM_TEST) +period_ns=$$period +verilator+rand+reset+2 +verilator+seed+$$seed > $$log 2>&1; \
	  if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=pass; \
	  else verdict=FAIL; status=1; fi; \
	  echo "$$verdict seed $$seed: $$(grep -h '^FIGURE\|slowest\|^ERROR' $$log | head -n 3 | tr '\n' ' ')"; \
	done; exit $$status

# WORKLOAD AT ANOTHER ROUND TRIP
# The workload run with every channel's round trip at WORKLOAD_RT cycles (the
# bench's +rt), where the runs of the design file keep 100. At 769 ps the
# 85.1 ns channel of the 851 ps grade takes 111 cycles (outside CI)
WORKLOAD_RT ?= 111

.PHONY: sim-workload-rt
sim-workload-rt: $(SIM_DIR)/obj/Vvet_tb
	@period=$$($(call BENCH_QUERY,d["clocks"][0]["period_ns"])); log=$(SIM_DIR)/workload_rt$(WORKLOAD_RT).log; \
	$< +test=workload +rt=$(WORKLOAD_RT) +period_ns=$$period > $$log 2>&1; \
	grep -h '^FIGURE\|^ERROR' $$log | head -n 5; \
	if [ "$$(grep -v '^- ' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then \
	  echo "pass workload at round trip $(WORKLOAD_RT), period $$period ns"; \
	else echo "FAIL workload at round trip $(WORKLOAD_RT), period $$period ns (see $$log)"; exit 1; fi

# ANSWER TRACE
# The bench with trace prints at the request, response and channel ports, run
# on the RTL from one random start, and the timeline of the slowest read answer
# of write_credits while port 1 waits for write-beat credits (outside CI)
TRACE_DIR := $(BUILD_DIR)/answer_trace
TRACE_SEED ?= 6
TRACE_BENCH = $(addprefix $(TRACE_DIR)/tb/,$(notdir $(shell $(call BENCH_QUERY,"\n".join(d["bench"]["files"])))))

$(TRACE_DIR)/obj/Vvet_tb: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv) scripts/answer_trace.py | $(DESIGN_JSON)
	python3 scripts/answer_trace.py instrument tb $(TRACE_DIR)/tb
	verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique --top-module vet_tb \
	  -Mdir $(TRACE_DIR)/obj $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(TRACE_BENCH) > $(TRACE_DIR)/build.log 2>&1 \
	  || { tail -n 20 $(TRACE_DIR)/build.log; exit 1; }

.PHONY: answer-trace
answer-trace: $(TRACE_DIR)/obj/Vvet_tb
	@period=$$($(call BENCH_QUERY,d["clocks"][0]["period_ns"])); \
	$< +verilator+seed+1 +test=$(RANDOM_TEST) +period_ns=$$period +verilator+rand+reset+2 +verilator+seed+$(TRACE_SEED) \
	  > $(TRACE_DIR)/seed$(TRACE_SEED).log 2>&1; \
	grep -h '^ERROR\|slowest\|^BENCH' $(TRACE_DIR)/seed$(TRACE_SEED).log
	python3 scripts/answer_trace.py timeline $(TRACE_DIR)/seed$(TRACE_SEED).log \
	  --start 'port 2 without write credits for' --end 'port 1 without write credits:' --limit 84

# GRADE DESIGN FILE
# design_1300.json is design.json with the 1.3 GHz grade's clk_core period. It
# is generated here and committed, because sign-off reads it from the checkout;
# check-grade-design fails where the committed copy is out of date.
GRADE_DESIGN_RULE = sed 's/"port": "clk_core", "period_ns": 0.851, "target_ns": 0.851/"port": "clk_core", "period_ns": 0.769, "target_ns": 0.769/' design.json

.PHONY: grade-design check-grade-design
grade-design:
	$(GRADE_DESIGN_RULE) > design_1300.json
	@grep -q '"period_ns": 0.769' design_1300.json || { echo "design.json has no clk_core period of 0.851 to replace"; rm design_1300.json; exit 1; }

check-grade-design:
	@$(GRADE_DESIGN_RULE) | cmp - design_1300.json && grep -q '"period_ns": 0.769' design_1300.json \
	  || { echo "design_1300.json is not design.json at 0.769 ns: run make grade-design"; exit 1; }

clean:
	rm -rf $(BUILD_DIR)

# SCAN SHIFT SIMULATION
# Flushes every chain of the final netlist in shift mode
SCAN_DIR ?= $(BUILD_DIR)/scan
SCAN_NETLIST ?= $(BUILD_DIR)/final/$(TOP).v
SCAN_CHAIN_LIST ?= $(BUILD_DIR)/place/scan_chains.txt
SCAN_ORDER ?= $(dir $(SCAN_CHAIN_LIST))scan_order.txt
SCAN_SEED ?= 1
SCAN_BENCH := tests/scan/vet_scan_tb.sv tests/scan/scan_macros.v
SCAN_CASES := tests/cases/scan_broken_links.txt
SCAN_TABLE_CASES := tests/cases/scan_chains_unparsed.txt tests/cases/scan_chains_short.txt
SCAN_KIT_COMBINATIONAL := $(addprefix $(PLATFORM_DIR)/verilog/stdcell/, \
  asap7sc7p5t_AO_RVT_TT_201020.v asap7sc7p5t_INVBUF_RVT_TT_201020.v asap7sc7p5t_OA_RVT_TT_201020.v \
  asap7sc7p5t_SIMPLE_RVT_TT_201020.v empty.v)
SCAN_KIT_SEQUENTIAL := $(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_SEQ_RVT_TT_220101.v

.PHONY: scan-shift scan-shift-verilator scan-shift-cases

# The kit has RVT models only, and the flavour does not change the function
$(SCAN_DIR)/cells.v: $(SCAN_KIT_COMBINATIONAL) $(SCAN_KIT_SEQUENTIAL)
	@mkdir -p $(@D)
	for flavour in $(CELL_FLAVOURS); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@

# Under Verilator the kit's flop models race in the zero-delay netlist, so that run
# takes the flops and the clock gate from tests/scan/scan_cells.v
$(SCAN_DIR)/cells_verilator.v: $(SCAN_KIT_COMBINATIONAL)
	@mkdir -p $(@D)
	for flavour in $(CELL_FLAVOURS); do sed "s/_ASAP7_75t_R\b/_ASAP7_75t_$$flavour/g" $^; done > $@

# The flow can rerun during a check, so the netlist and chain list under test are copies
$(SCAN_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@sha256sum $(SCAN_NETLIST) $(SCAN_CHAIN_LIST) $(SCAN_ORDER) > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else \
	  cp $(SCAN_NETLIST) $(SCAN_DIR)/netlist.v && cp $(SCAN_CHAIN_LIST) $(SCAN_DIR)/scan_chains.txt && \
	  cp $(SCAN_ORDER) $(SCAN_DIR)/scan_order.txt && mv $@.new $@; fi

$(SCAN_DIR)/scan_chains.svh: $(SCAN_DIR)/inputs.sha256 scripts/scan_chain_table.py
	python3 scripts/scan_chain_table.py --order $(SCAN_DIR)/scan_order.txt --netlist $(SCAN_DIR)/netlist.v \
	  -o $@ $(SCAN_DIR)/scan_chains.txt

scan-shift: $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/cells.v $(SCAN_BENCH)
	@cat $(SCAN_DIR)/inputs.sha256
	@$(SCAN_SIM) -I$(SCAN_DIR) +seed=$(SCAN_SEED) $(SCAN_BENCH) $(SCAN_DIR)/cells.v $(SCAN_DIR)/netlist.v \
	  > $(SCAN_DIR)/shift.log 2>&1; status=$$?; \
	grep -E '^ *chain|^SCAN SHIFT' $(SCAN_DIR)/shift.log; \
	test $$status -eq 0 && test "$$(grep -c '^SCAN SHIFT PASS' $(SCAN_DIR)/shift.log)" -eq 1

$(SCAN_DIR)/obj/Vvet_scan_tb: $(SCAN_DIR)/scan_chains.svh $(SCAN_DIR)/cells_verilator.v $(SCAN_BENCH) tests/scan/scan_cells.v
	verilator --binary --timing -j 4 -Wno-fatal -Wno-lint -Wno-style --x-initial unique --x-assign unique \
	  --top-module vet_scan_tb -I$(SCAN_DIR) -Mdir $(SCAN_DIR)/obj $(SCAN_BENCH) tests/scan/scan_cells.v \
	  $(SCAN_DIR)/cells_verilator.v $(SCAN_DIR)/netlist.v > $(SCAN_DIR)/verilator.log 2>&1 \
	  || { tail -n 30 $(SCAN_DIR)/verilator.log; exit 1; }

scan-shift-verilator: $(SCAN_DIR)/obj/Vvet_scan_tb
	@cat $(SCAN_DIR)/inputs.sha256
	@$< +verilator+rand+reset+2 +verilator+seed+$(SCAN_SEED) +seed=$(SCAN_SEED) > $(SCAN_DIR)/shift_verilator.log 2>&1; \
	status=$$?; grep -E '^ *chain|^SCAN SHIFT' $(SCAN_DIR)/shift_verilator.log; \
	test $$status -eq 0 && test "$$(grep -c '^SCAN SHIFT PASS' $(SCAN_DIR)/shift_verilator.log)" -eq 1

# A bad chain list, and a netlist copy with broken links, must each fail
scan-shift-cases: $(SCAN_DIR)/inputs.sha256
	@for case in $(SCAN_TABLE_CASES); do \
	  if python3 scripts/scan_chain_table.py --order $(SCAN_DIR)/scan_order.txt --netlist $(SCAN_DIR)/netlist.v \
	       -o /dev/null $$case; then echo "FAIL: $$case passed"; exit 1; fi; \
	  echo "caught: $$case"; \
	done
	@for case in $(SCAN_CASES); do \
	  name=$$(basename $$case .txt); \
	  python3 tests/scan/break_chain.py $$case $(SCAN_DIR)/netlist.v $(SCAN_DIR)/scan_order.txt \
	    -o $(SCAN_DIR)/$$name.v || exit 1; \
	  if $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) scan-shift SCAN_DIR=$(SCAN_DIR)/$$name \
	       SCAN_NETLIST=$(SCAN_DIR)/$$name.v SCAN_CHAIN_LIST=$(SCAN_DIR)/scan_chains.txt; then \
	    echo "FAIL: $$case passed"; exit 1; \
	  fi; \
	  grep -q '^SCAN SHIFT FAIL' $(SCAN_DIR)/$$name/shift.log || { echo "FAIL: $$case did not run"; exit 1; }; \
	  echo "caught: $$case"; \
	done

# FOUR-STATE RESET SIMULATION
# From all-X flops, with the inputs held at zero, unknown and random values, no
# control output may be unknown once the resets have ended
RESET_X_DIR ?= $(BUILD_DIR)/reset_x
RESET_X_RTL ?= $(RTL_FILES)
RESET_X_RUNS := zero:1 unknown:2 random:3
RESET_X_CASES := $(wildcard tests/cases/reset_x_*.patch)

.PHONY: reset-x reset-x-cases
reset-x:
	@mkdir -p $(RESET_X_DIR)
	@for run in $(RESET_X_RUNS); do \
	  inputs=$${run%%:*}; seed=$${run##*:}; log=$(RESET_X_DIR)/$${inputs}_$$seed.log; \
	  $(RESET_X_SIM) --seed $$seed $(RESET_X_RTL) $(MACRO_MODELS) $(CELL_MODELS) tests/reset_x/vet_reset_x_tb.sv \
	    +inputs=$$inputs > $$log 2>&1; status=$$?; \
	  echo "inputs $$inputs, seed $$seed: $$(grep -h '^RESET X' $$log || echo 'no verdict')"; \
	  test $$status -eq 0 && grep -q '^RESET X PASS' $$log || exit 1; \
	done

# Each patch leaves a control register without its reset, which must fail
reset-x-cases:
	@for case in $(RESET_X_CASES); do \
	  name=$$(basename $$case .patch); copy=$(RESET_X_DIR)/$$name; \
	  rm -rf $$copy && mkdir -p $$copy && cp -r rtl $$copy/ && patch -s -d $$copy -p1 < $$case || exit 1; \
	  if $(MAKE) --no-print-directory reset-x RESET_X_DIR=$$copy/runs \
	       RESET_X_RTL="$(addprefix $$copy/,$(RTL_FILES))"; then \
	    echo "FAIL: $$case passed"; exit 1; \
	  fi; \
	  echo "caught: $$case"; \
	done

# LAYOUT PICTURE
# The open tool draws it from the final DEF; the picture of each grade is
# committed from here
.PHONY: layout-picture
layout-picture: $(BUILD_DIR)/final/$(TOP).odb flow/picture_routed.tcl
	QT_QPA_PLATFORM=offscreen DEF=$(BUILD_DIR)/final/$(TOP).def IMAGE=$(LAYOUT_PICTURE) \
	  openroad -no_splash -exit flow/picture_routed.tcl > $(BUILD_DIR)/final/picture.log 2>&1 \
	  || { tail -n 20 $(BUILD_DIR)/final/picture.log; exit 1; }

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
	             "check_clock.py --reports tests/cases/check_clock_bad --plan doc/trunk_plan.rst" \
	             "check_clock.py --reports tests/cases/check_clock_shift_skew --plan doc/trunk_plan.rst" \
	             "check_clock.py --reports tests/cases/check_clock_bad --plan doc/trunk_plan.rst --arrivals 'Planned arrivals, no grade'" \
	             "power_sources.py tests/cases/power_sources_unparsed.txt /dev/null" \
	             "power_sources.py tests/cases/power_sources_one_net.txt /dev/null"; do \
	  if eval "python3 scripts/$$case" > /dev/null 2>&1; then echo "FAIL: $$case passed"; exit 1; fi; \
	  echo "caught: $$case"; \
	done

# SUPPLY FEED POINTS
# Sign-off feeds the grid at the points under the bumps that the IR estimate
# places; signoff/power_sources.toml is generated from them and committed
.PHONY: power-sources
power-sources: $(BUILD_DIR)/place/ir/VDD.txt
	python3 scripts/power_sources.py $(BUILD_DIR)/place/ir/sources.txt signoff/power_sources.toml

# SIGN-OFF STEPS
SIGNOFF_CONFIG := signoff/$(LEVEL).toml
SIGNOFF_OUT := build/checks/$(LEVEL)
.PHONY: check-function check-bench check-early check-layout

check-function:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench,coverage,mutants --out $(SIGNOFF_OUT)/function

# Coverage and mutants do not depend on the period, so the 1.3 GHz grade runs
# the bench alone
check-bench:
	signoff run $(SIGNOFF_CONFIG) --only lock,design,bench --out $(SIGNOFF_OUT)/bench

check-early: $(BUILD_DIR)/place/$(TOP).odb
	signoff run $(SIGNOFF_CONFIG) --early $(BUILD_DIR)/place/$(TOP).def --out $(SIGNOFF_OUT)/early

# The constraint checks ran on the placed design in check-early; on the routed
# design they take over an hour, so they are left to the whole sign-off run
check-layout: $(BUILD_DIR)/final/$(TOP).gds
	signoff run $(SIGNOFF_CONFIG) -j 4 --only placement,macros,grid,routing,slack,electrical \
	  --out $(SIGNOFF_OUT)/layout

# CONTINUOUS INTEGRATION
# Every step runs even after a failure, so one landing shows all that is open.
# Sign-off judges its own open items against signoff/pending; an own check that
# fails counts as open only where signoff/pending lists its step by name, after
# the level's name and a slash for the 1.3 GHz grade.
PENDING := signoff/pending
PENDING_PREFIX := $(if $(filter vet_engine,$(LEVEL)),,$(LEVEL)/)
ifeq ($(LEVEL),vet_engine)
CHECK_STEPS := check-function sim-gates reset-x reset-x-cases final equiv scan-shift scan-shift-cases check-early check_floorplan \
  check-layout check-gating check-vt check_clock check-cases check-grade-design
else
CHECK_STEPS := check-bench final equiv check-early check_floorplan check-layout check-gating check-vt check_clock
endif

define run_steps
	+@passed=0; failed=0; open=""; \
	for step in $(1); do \
	  echo "=== $$step"; \
	  if $(MAKE) --no-print-directory $$step; then passed=$$((passed + 1)); echo "pass: $$step"; \
	  elif grep -q "^$(PENDING_PREFIX)$$step " $(PENDING) 2>/dev/null; then open="$$open $$step"; echo "open: $$step ($(PENDING))"; \
	  else failed=$$((failed + 1)); echo "FAIL: $$step"; fi; \
	done; \
	test -z "$$open" || echo "open items listed in $(PENDING):$$open"; \
	echo "$$passed passed, $$failed failed"; \
	test $$failed -eq 0
endef

# Both grades run side by side, and each one's lines are printed together
# once it ends
.PHONY: check check-steps check-851 check-1300
check:
	+$(MAKE) --no-print-directory -j2 --output-sync=recurse check-851 check-1300

check-851 check-1300:
	+$(MAKE) --no-print-directory GRADE=$(subst check-,,$@) check-steps

check-steps:
	$(call run_steps,$(CHECK_STEPS))

include tests/mutants/mutants.mk
include flow/signoff.mk
