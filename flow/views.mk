# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, the Liberty and SPEF of each corner and the SDC
# of each mode, from the final stage. Each mode and each corner gets a session
# of its own, one after the other.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow fast
VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)

.PHONY: views

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/$(TOP).gds FORCE
	@mkdir -p $(@D)/run
	@{ sha256sum $(FINAL_DIR)/inputs.sha256 flow/views.tcl flow/views_liberty.tcl $(SDC_FUNC) $(SDC_SHIFT) | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|CLOCK TREE|FINAL|TRIALS); } > $@.new
	$(refresh_stamp)

# The checksums of the hand-off files are written last, so the target stands
# only once every view has been written
$(VIEWS_DIR)/views.sha256: $(VIEWS_DIR)/inputs.sha256
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	rm -f $@ $(addprefix $(@D)/,$(VIEW_FILES))
	@for mode in $(VIEW_MODES); do \
	  echo "views: mode $$mode"; \
	  RESULTS=$(@D) FINAL_DIR=$(FINAL_DIR) MODE=$$mode $(PNR) -threads $(PNR_THREADS) -exit flow/views.tcl \
	    > $(@D)/run/views_$$mode.log 2>&1 || { tail -n 30 $(@D)/run/views_$$mode.log; exit 1; }; \
	done
	@for corner in $(VIEW_CORNERS); do \
	  echo "views: corner $$corner"; \
	  RESULTS=$(@D) FINAL_DIR=$(FINAL_DIR) CORNER=$$corner $(PNR) -threads $(PNR_THREADS) -exit flow/views_liberty.tcl \
	    > $(@D)/run/liberty_$$corner.log 2>&1 || { tail -n 30 $(@D)/run/liberty_$$corner.log; exit 1; }; \
	done
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(foreach corner,$(VIEW_CORNERS),$(FINAL_DIR)/$(TOP)_$(corner).spef) $(@D)/
	cd $(@D) && sha256sum $(VIEW_FILES) > $(notdir $@).new && mv $(notdir $@).new $(notdir $@)
	@grep -h '^ *SIZE' $(@D)/$(TOP).lef
	@echo "LEF pins: $$(grep -c '^ *PIN ' $(@D)/$(TOP).lef)"
	@grep -h '^VIEW' $(@D)/run/*.log

views: $(VIEWS_DIR)/views.sha256
