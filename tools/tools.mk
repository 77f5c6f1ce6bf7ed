# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl

# The stamp holds a hash of everything that synthesis reads, and is only
# rewritten when that hash changes, so edits decide a rebuild and dates do not
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "TRACKER_SLOTS=$(TRACKER_SLOTS)"; \
	   echo "PLATFORM_DIR=$(PLATFORM_DIR)"; gatesyn --version; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi

$(SYNTH_NETLIST): $(SYNTH_DIR)/inputs.sha256
	rm -f $@
	gatesyn --run-record $(SYNTH_DIR)/run.json tools/synth.tcl \
	  $(SYNTH_DIR) $(PLATFORM_DIR) $(SDC_FUNC) $(TRACKER_SLOTS) $(RTL_FILES) \
	  > $(SYNTH_DIR)/synth.log 2>&1 || { tail -n 40 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h 'FLOW-040' $(SYNTH_DIR)/synth.log
	@cat $(SYNTH_DIR)/units.txt

# PLACE AND ROUTE
# flow/flow.mk runs each layout stage as $(PNR) -threads N -exit flow/STAGE.tcl
PNR := laypnr

# EQUIVALENCE
# RTL reference for the equivalence check of the synthesized netlist
EQUIV_DIR := $(BUILD_DIR)/equiv

$(EQUIV_DIR)/reference.v: $(SYNTH_DIR)/inputs.sha256
	@mkdir -p $(@D)
	gatesyn ref --top $(TOP) -G TRACKER_SLOTS=$(TRACKER_SLOTS) \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_SEQ_LVT_SS_nldm_220123.lib \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_AO_LVT_SS_nldm_211120.lib.gz \
	  --lib $(PLATFORM_DIR)/lib/NLDM/asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz \
	  --blackbox fakeram_256x64 --blackbox fakeregfile_64x64 \
	  --findings $(EQUIV_DIR)/reference.findings -o $@ $(RTL_FILES) $(MACRO_MODELS)

.PHONY: FORCE
FORCE:
