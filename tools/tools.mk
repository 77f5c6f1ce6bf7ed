# SYNTHESIS
SYNTH_DIR := $(BUILD_DIR)/synth
SYNTH_NETLIST := $(SYNTH_DIR)/$(TOP).v
SYNTH_INPUTS := $(RTL_FILES) $(SDC_FUNC) tools/synth.tcl

# The stamp holds a hash of everything that synthesis reads, and is only
# rewritten when that hash changes, so edits decide a rebuild and dates do not
$(SYNTH_DIR)/inputs.sha256: FORCE
	@mkdir -p $(@D)
	@{ sha256sum $(SYNTH_INPUTS); echo "TRACKER_SLOTS=$(TRACKER_SLOTS)"; echo "CORE_PERIOD_PS=$(CORE_PERIOD_PS)"; \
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

# Proofs, RTL to gates and layout to gates
EQUIV_THREADS := 8
EQUIV_RTL_RUN := $(EQUIV_DIR)/rtl
EQUIV_LAYOUT_RUN := $(EQUIV_DIR)/layout
EQUIV_SYNTH_NETLIST = $(SYNTH_NETLIST)
EQUIV_STAGES = $(SYNTH_DIR)/stages
EQUIV_FINAL_NETLIST = $(BUILD_DIR)/final/$(TOP).v

# The checker refuses a path through a symbolic link (build/ is one) and inputs
# in the folder it runs in, so it runs in the real folder with inputs in in/.
# Only exit 0 passes, and no answer within the budget of the job is exit 2.
define run_equiv
	sed -e 's#@TOP@#$(TOP)#' -e 's#@PLATFORM_DIR@#$(PLATFORM_DIR)#' -e 's#@THREADS@#$(EQUIV_THREADS)#' \
	  tools/equiv_$(2).yaml > $(1)/job.yaml
	@cd $$(readlink -f $(1)) && { eqcheck --config job.yaml > eqcheck.out 2>&1; status=$$?; \
	  grep -h 'Verdict' eqcheck.out | sed 's/.*Verdict: //'; \
	  test $$status -eq 0 || { echo "equivalence $(2): exit $$status, see $(1)/eqcheck.out"; exit 1; }; }
endef

.PHONY: equiv equiv-rtl equiv-layout
equiv: equiv-rtl equiv-layout

equiv-rtl: $(EQUIV_DIR)/reference.v $(EQUIV_SYNTH_NETLIST)
	rm -rf $(EQUIV_RTL_RUN) && mkdir -p $(EQUIV_RTL_RUN)/in
	cp $(EQUIV_DIR)/reference.v $(EQUIV_RTL_RUN)/in/reference.v
	cp $(EQUIV_SYNTH_NETLIST) $(EQUIV_RTL_RUN)/in/netlist.v
	cp -r $(EQUIV_STAGES) $(EQUIV_RTL_RUN)/in/stages
	$(call run_equiv,$(EQUIV_RTL_RUN),rtl)

# The chains are stitched in layout, so scan_out is taken off both netlists here
equiv-layout: $(EQUIV_SYNTH_NETLIST) $(BUILD_DIR)/final/$(TOP).odb
	rm -rf $(EQUIV_LAYOUT_RUN) && mkdir -p $(EQUIV_LAYOUT_RUN)/in
	python3 tools/equiv_netlist.py --top $(TOP) --remove-port scan_out \
	  $(EQUIV_SYNTH_NETLIST) $(EQUIV_LAYOUT_RUN)/in/synth.v
	python3 tools/equiv_netlist.py --top $(TOP) --remove-port scan_out \
	  $(EQUIV_FINAL_NETLIST) $(EQUIV_LAYOUT_RUN)/in/final.v
	$(call run_equiv,$(EQUIV_LAYOUT_RUN),layout)

.PHONY: FORCE
FORCE:

# SCAN SHIFT SIMULATION
# Four-state run from X with the kit's cell models and no timing checks
SCAN_SIM = poppy sim --threads 4 --build-threads 4 -nospecify --top vet_scan_tb --seed $(SCAN_SEED)

# FOUR-STATE RESET SIMULATION
# The bench gives its delays in ns literals and sets no time unit of its own
RESET_X_SIM = poppy sim --threads 4 --timescale 1ns/1ps --top vet_reset_x_tb
