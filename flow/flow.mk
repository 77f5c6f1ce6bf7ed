# LAYOUT STAGES
# Each stage keeps a stamp with the hash of what it reads: its scripts, its
# sections of flow/settings.tcl and the stamp of the stage before. The stamp is
# only rewritten when the hash changes, so a stage reruns when its inputs
# change and dates alone decide nothing.
PNR_THREADS ?= 8
PD_SETTINGS := flow/settings.tcl
FLOORPLAN_DIR := $(BUILD_DIR)/floorplan
PDN_DIR := $(BUILD_DIR)/pdn
PLACE_DIR := $(BUILD_DIR)/place

.PHONY: floorplan pdn place ir picture check_floorplan

# A grade's settings file has the same sections and counts with them, and the
# grade's clk_core period counts for every stage
settings_of = echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS)"; \
  awk '/^\# [A-Z ]+$$/ { keep = ($$0 ~ /^\# ($(1))$$/) } keep' $(PD_SETTINGS) $(GRADE_SETTINGS)

# Stamps name the files under the build folder by their place inside it, so a
# stage does not rerun when the same content is built in another folder
strip_build = sed 's|  $(BUILD_DIR)/|  |'

define refresh_stamp
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

define run_stage
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	RESULTS=$(@D) $(1) $(PNR) -threads $(PNR_THREADS) -exit $(2) > $(@D)/$(notdir $(basename $(2))).log 2>&1 \
	  || { tail -n 30 $(@D)/$(notdir $(basename $(2))).log; exit 1; }
endef

# FLOORPLAN
$(FLOORPLAN_DIR)/inputs.sha256: $(SYNTH_NETLIST) FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|FLOORPLAN|PINS|SCAN|TRIALS); \
	   echo "CORE_SIZE=$(CORE_SIZE)"; } > $@.new
	$(refresh_stamp)

$(FLOORPLAN_DIR)/$(TOP).odb: $(FLOORPLAN_DIR)/inputs.sha256
	$(call run_stage,NETLIST=$(SYNTH_NETLIST) $(if $(CORE_SIZE),CORE_SIZE="$(CORE_SIZE)"),flow/floorplan.tcl)
	@grep -h '^OUTLINE\|^REGION' $(FLOORPLAN_DIR)/floorplan.log

floorplan: $(FLOORPLAN_DIR)/$(TOP).odb

# POWER GRID
$(PDN_DIR)/inputs.sha256: $(FLOORPLAN_DIR)/$(TOP).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(FLOORPLAN_DIR)/inputs.sha256 flow/pdn.tcl | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|POWER GRID|TRIALS); } > $@.new
	$(refresh_stamp)

$(PDN_DIR)/$(TOP).odb: $(PDN_DIR)/inputs.sha256
	$(call run_stage,INPUT=$(FLOORPLAN_DIR)/$(TOP).odb,flow/pdn.tcl)

pdn: $(PDN_DIR)/$(TOP).odb

# PLACEMENT
$(PLACE_DIR)/inputs.sha256: $(PDN_DIR)/$(TOP).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(PDN_DIR)/inputs.sha256 flow/place.tcl flow/scan_stitch.tcl $(SDC_FUNC) | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|SCAN|PLACEMENT|TRIALS); } > $@.new
	$(refresh_stamp)

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,INPUT=$(PDN_DIR)/$(TOP).odb,flow/place.tcl)
	@grep -h -A2 '^TIMING' $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(TOP).odb

# EARLY IR ESTIMATE
$(PLACE_DIR)/ir/inputs.sha256: $(PLACE_DIR)/$(TOP).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(PLACE_DIR)/inputs.sha256 flow/ir_estimate.tcl | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|POWER GRID|IR ESTIMATE|TRIALS); } > $@.new
	$(refresh_stamp)

$(PLACE_DIR)/ir/VDD.txt: $(PLACE_DIR)/ir/inputs.sha256
	$(call run_stage,INPUT=$(PLACE_DIR)/$(TOP).odb,flow/ir_estimate.tcl)

ir: $(PLACE_DIR)/ir/VDD.txt

# PICTURE
# The open tool draws the picture, from the DEF, since it cannot read the router's database
$(PLACE_DIR)/$(TOP).png: $(PLACE_DIR)/$(TOP).odb flow/picture.tcl
	DEF=$(PLACE_DIR)/$(TOP).def IMAGE=$@ QT_QPA_PLATFORM=offscreen \
	  openroad -no_splash -exit flow/picture.tcl > $(PLACE_DIR)/picture.log 2>&1 \
	  || { tail -n 20 $(PLACE_DIR)/picture.log; exit 1; }

picture: $(PLACE_DIR)/$(TOP).png

# CHECK OF THE PLACED DESIGN
check_floorplan: $(PLACE_DIR)/$(TOP).odb
	python3 scripts/check_floorplan.py --def $(PLACE_DIR)/$(TOP).def \
	  --settings $(PD_SETTINGS) --chains $(PLACE_DIR)/scan_chains.txt

FORCE:

# CLOCK TREE, ROUTING, ECO AND FINAL STAGES
CTS_DIR := $(BUILD_DIR)/cts
ROUTE_DIR := $(BUILD_DIR)/route
ECO_DIR := $(BUILD_DIR)/eco
FINAL_DIR := $(BUILD_DIR)/final
GDS_ALLOW_EMPTY := fake.*

.PHONY: cts route eco final check_clock

# CLOCK TREE
$(CTS_DIR)/inputs.sha256: $(PLACE_DIR)/$(TOP).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(PLACE_DIR)/inputs.sha256 flow/cts.tcl $(SDC_FUNC) | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|PINS|PLACEMENT|CLOCK TREE|TRIALS); } > $@.new
	$(refresh_stamp)

$(CTS_DIR)/$(TOP).odb: $(CTS_DIR)/inputs.sha256
	$(call run_stage,INPUT=$(PLACE_DIR)/$(TOP).odb,flow/cts.tcl)
	@grep -h '^TRUNK .*\(gate clock\|hub clock\)\|^TRUNK [a-z_]* *mean sink' $(CTS_DIR)/cts.log
	@grep -h -A3 '^TIMING repaired' $(CTS_DIR)/cts.log

cts: $(CTS_DIR)/$(TOP).odb

# ROUTING
$(ROUTE_DIR)/inputs.sha256: $(CTS_DIR)/$(TOP).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(CTS_DIR)/inputs.sha256 flow/route.tcl $(SDC_FUNC) $(SDC_SHIFT) | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|PLACEMENT|CLOCK TREE|ROUTING|FINAL|TRIALS); } > $@.new
	$(refresh_stamp)

$(ROUTE_DIR)/$(TOP).odb: $(ROUTE_DIR)/inputs.sha256
	$(call run_stage,INPUT=$(CTS_DIR)/$(TOP).odb,flow/route.tcl)
	@grep -h -A3 '^TIMING' $(ROUTE_DIR)/route.log
	@grep -h 'GRT-9010\|violations are left\|Number of violations' $(ROUTE_DIR)/route.log | tail -n 2

route: $(ROUTE_DIR)/$(TOP).odb

# ECO
# The clock balance against the trunk plan, setup trimming and hold repair on
# the extracted layout, one mode after the other, then each mode is timed on
# the last extraction as in the final stage. The stamp takes only the plan's
# limits and the grade's planned arrivals, so a new table of measured arrivals
# does not rerun the stage.
TRUNK_PLAN := doc/trunk_plan.rst
plan_of = awk -v arrivals="$(TRUNK_ARRIVALS)" '/^-+$$/ { keep = (previous == arrivals || previous == "Limits") } \
  keep { print } { previous = $$0 }' $(TRUNK_PLAN)

$(ECO_DIR)/inputs.sha256: $(ROUTE_DIR)/$(TOP).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ROUTE_DIR)/inputs.sha256 flow/eco.tcl flow/clock_report.tcl $(SDC_FUNC) $(SDC_SHIFT) | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|PLACEMENT|CLOCK TREE|ROUTING|ECO|FINAL|TRIALS); \
	   echo "TRUNK_ARRIVALS=$(TRUNK_ARRIVALS)"; $(plan_of); } > $@.new
	$(refresh_stamp)

$(ECO_DIR)/$(TOP).odb: $(ECO_DIR)/inputs.sha256
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	RESULTS=$(@D) MODE=func INPUT=$(ROUTE_DIR)/$(TOP).odb OUTPUT=$(@D)/$(TOP)_func.odb \
	  TRUNK_PLAN=$(TRUNK_PLAN) TRUNK_ARRIVALS="$(TRUNK_ARRIVALS)" \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/eco.tcl > $(@D)/eco_func.log 2>&1 \
	  || { tail -n 30 $(@D)/eco_func.log; exit 1; }
	RESULTS=$(@D) MODE=shift INPUT=$(@D)/$(TOP)_func.odb OUTPUT=$@ \
	  $(PNR) -threads $(PNR_THREADS) -exit flow/eco.tcl > $(@D)/eco_shift.log 2>&1 \
	  || { tail -n 30 $(@D)/eco_shift.log; exit 1; }
	@for mode in func shift; do \
	  RESULTS=$(@D) MODE=$$mode $(PNR) -threads $(PNR_THREADS) -exit flow/clock_report.tcl \
	    > $(@D)/timing_$$mode.log 2>&1 || { tail -n 30 $(@D)/timing_$$mode.log; exit 1; }; \
	done
	@grep -h '^ECO' $(@D)/eco_func.log $(@D)/eco_shift.log
	@for mode in func shift; do grep -h 'Number of violations' $(@D)/eco_$$mode.log | tail -n 1; done
	@grep -h -A4 '^TIMING \(func\|shift\)$$' $(ECO_DIR)/timing_func.log $(ECO_DIR)/timing_shift.log

eco: $(ECO_DIR)/$(TOP).odb

# FINAL
# Layout, netlist and SPEF, then a clock report for each mode, then the GDS,
# which KLayout merges with the kit's cells; the SRAM macros have no layout
# in the kit and stay empty, as GDS_ALLOW_EMPTY lets them
$(FINAL_DIR)/inputs.sha256: $(ECO_DIR)/$(TOP).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(ECO_DIR)/inputs.sha256 flow/final.tcl flow/clock_report.tcl $(SDC_FUNC) $(SDC_SHIFT) | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|PINS|PLACEMENT|CLOCK TREE|FINAL|TRIALS); \
	   echo "GDS_ALLOW_EMPTY=$(GDS_ALLOW_EMPTY)"; } > $@.new
	$(refresh_stamp)

$(FINAL_DIR)/$(TOP).odb: $(FINAL_DIR)/inputs.sha256
	$(call run_stage,INPUT=$(ECO_DIR)/$(TOP).odb,flow/final.tcl)
	@for mode in func shift; do \
	  RESULTS=$(@D) MODE=$$mode $(PNR) -threads $(PNR_THREADS) -exit flow/clock_report.tcl \
	    > $(@D)/clock_$$mode.log 2>&1 || { tail -n 30 $(@D)/clock_$$mode.log; exit 1; }; \
	done
	@grep -h -A8 '^TIMING' $(FINAL_DIR)/final.log
	@grep -h -A8 '^ELECTRICAL' $(FINAL_DIR)/final.log
	@grep -h -A4 '^TIMING \(func\|shift\)$$' $(FINAL_DIR)/clock_func.log $(FINAL_DIR)/clock_shift.log

$(FINAL_DIR)/$(TOP).gds: $(FINAL_DIR)/$(TOP).odb
	python3 $(FLOW_HOME)/util/generate_klayout_tech.py --template $(PLATFORM_DIR)/KLayout/asap7.lyt \
	  --output $(FINAL_DIR)/klayout.lyt --reference-dir $(FINAL_DIR) \
	  --lef-files $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
	    $(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(flavour)_1x_220121a.lef) \
	    $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeregfile_64x64.lef
	GDS_ALLOW_EMPTY='$(GDS_ALLOW_EMPTY)' QT_QPA_PLATFORM=offscreen klayout -zz \
	  -rd design_name=$(TOP) -rd in_def=$(FINAL_DIR)/$(TOP).def \
	  -rd in_files="$(foreach flavour,$(CELL_FLAVOURS),$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(flavour)_220121a.gds)" \
	  -rd seal_file= -rd layer_map= -rd tech_file=$(FINAL_DIR)/klayout.lyt -rd out_file=$@ \
	  -r $(FLOW_HOME)/util/def2stream.py > $(FINAL_DIR)/gds.log 2>&1 || { tail -n 20 $(FINAL_DIR)/gds.log; rm -f $@; exit 1; }
	@grep -h 'ERROR\|WARNING\|GDS_ALLOW_EMPTY' $(FINAL_DIR)/gds.log | sort | uniq -c

final: $(FINAL_DIR)/$(TOP).gds

# CHECK OF THE CLOCK TREE
check_clock: $(FINAL_DIR)/$(TOP).odb
	python3 scripts/check_clock.py --reports $(FINAL_DIR) --plan doc/trunk_plan.rst --arrivals "$(TRUNK_ARRIVALS)"
