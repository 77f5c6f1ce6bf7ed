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

settings_of = awk '/^\# [A-Z ]+$$/ { keep = ($$0 ~ /^\# ($(1))$$/) } keep' $(PD_SETTINGS)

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
	@{ sha256sum $(SYNTH_NETLIST) flow/floorplan.tcl flow/scan_swap.tcl; \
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
	@{ sha256sum $(FLOORPLAN_DIR)/inputs.sha256 flow/pdn.tcl; \
	   $(call settings_of,DESIGN AND KIT|POWER GRID|TRIALS); } > $@.new
	$(refresh_stamp)

$(PDN_DIR)/$(TOP).odb: $(PDN_DIR)/inputs.sha256
	$(call run_stage,INPUT=$(FLOORPLAN_DIR)/$(TOP).odb,flow/pdn.tcl)

pdn: $(PDN_DIR)/$(TOP).odb

# PLACEMENT
$(PLACE_DIR)/inputs.sha256: $(PDN_DIR)/$(TOP).odb FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(PDN_DIR)/inputs.sha256 flow/place.tcl flow/scan_stitch.tcl $(SDC_FUNC); \
	   $(call settings_of,DESIGN AND KIT|SCAN|PLACEMENT|TRIALS); } > $@.new
	$(refresh_stamp)

$(PLACE_DIR)/$(TOP).odb: $(PLACE_DIR)/inputs.sha256
	$(call run_stage,INPUT=$(PDN_DIR)/$(TOP).odb,flow/place.tcl)
	@grep -h -A2 '^TIMING' $(PLACE_DIR)/place.log

place: $(PLACE_DIR)/$(TOP).odb

# EARLY IR ESTIMATE
$(PLACE_DIR)/ir/VDD.txt: $(PLACE_DIR)/$(TOP).odb flow/ir_estimate.tcl
	@mkdir -p $(@D)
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
