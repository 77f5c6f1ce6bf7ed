# HAND-OFF VIEWS
# GDS, LEF abstract, netlist, the Liberty and SPEF of each corner and the SDC
# of each mode, from the final stage. Each mode and each corner gets a session
# of its own, one after the other.
VIEWS_DIR := $(BUILD_DIR)/views
VIEW_MODES := func shift
VIEW_CORNERS := slow typical fast
VIEW_FILES := $(TOP).gds $(TOP).lef $(TOP).v $(foreach corner,$(VIEW_CORNERS),$(TOP)_$(corner).lib $(TOP)_$(corner).spef) \
  $(foreach mode,$(VIEW_MODES),$(TOP)_$(mode).sdc)

.PHONY: views views-read views-read-cases

$(VIEWS_DIR)/inputs.sha256: $(FINAL_DIR)/$(TOP).gds FORCE
	@mkdir -p $(@D)/run
	@{ sha256sum $(FINAL_DIR)/inputs.sha256 flow/views.tcl flow/views_liberty.tcl $(SDC_FUNC) $(SDC_SHIFT) | $(strip_build); \
	   $(call settings_of,DESIGN AND KIT|PINS|CLOCK TREE|FINAL|VIEWS|TRIALS); echo "VIEW_CORNERS=$(VIEW_CORNERS)"; } > $@.new
	$(refresh_stamp)

# The kit has one set of extraction rules, so the final stage writes the same
# SPEF for slow and fast, and the typical view takes it too. A difference
# between the two files means that no longer holds, and stops the views.
# The checksums of the hand-off files are written last, so the target stands
# only once every view has been written
$(VIEWS_DIR)/views.sha256: $(VIEWS_DIR)/inputs.sha256
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	rm -f $@ $(addprefix $(@D)/,$(VIEW_FILES))
	cmp $(FINAL_DIR)/$(TOP)_slow.spef $(FINAL_DIR)/$(TOP)_fast.spef
	$(foreach corner,$(VIEW_CORNERS),cp $(FINAL_DIR)/$(TOP)_slow.spef $(@D)/$(TOP)_$(corner).spef;)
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
	cp $(FINAL_DIR)/$(TOP).gds $(FINAL_DIR)/$(TOP).v $(@D)/
	cd $(@D) && sha256sum $(VIEW_FILES) > $(notdir $@).new && mv $(notdir $@).new $(notdir $@)
	@grep -h '^ *SIZE' $(@D)/$(TOP).lef
	@grep -h '^VIEW' $(@D)/run/*.log

views: $(VIEWS_DIR)/views.sha256

# READ-BACK
# Each view is read in a fresh session, as the top reads it: the LEF with each
# Liberty by the router, each Liberty by the timer, each mode's SDC by the
# timer on the netlist and every corner's SPEF, and the GDS by KLayout. A read
# fails on a tool error, on a missing key line, or where its script finds the
# view unusable.
STA := sta
VIEWS_READ_DIR ?= $(VIEWS_DIR)
VIEWS_READS ?= lef lib sdc gds
VIEWS_READ_LOGS = $(VIEWS_READ_DIR)/read
GDS_BLACK_BOXES := fake.*

define read_view
	log=$(VIEWS_READ_LOGS)/$(1).log; \
	$(2) > $$log 2>&1; code=$$?; \
	grep -h "^READ $(1) " $$log; \
	if [ $$code -ne 0 ] || grep -q -i -E '^(\[error|error)' $$log || ! grep -q "^READ $(1) " $$log; then \
	  echo "FAIL: $(1) read (exit $$code, see $$log)"; grep -h -i -E '^(\[error|error)' $$log | head -n 3; status=1; \
	fi;
endef

views-read: $(if $(filter $(VIEWS_DIR),$(VIEWS_READ_DIR)),$(VIEWS_DIR)/views.sha256)
	@rm -rf $(VIEWS_READ_LOGS) && mkdir -p $(VIEWS_READ_LOGS)
	@status=0; export VIEWS=$(VIEWS_READ_DIR); \
	if [ -n "$(filter lef,$(VIEWS_READS))" ]; then \
	  $(call read_view,lef,CORNERS="$(VIEW_CORNERS)" $(PNR) -threads $(PNR_THREADS) -exit flow/views_read_lef.tcl) \
	fi; \
	for corner in $(if $(filter lib,$(VIEWS_READS)),$(VIEW_CORNERS)); do \
	  $(call read_view,lib_$$corner,LOGS=$(VIEWS_READ_LOGS) CORNER=$$corner $(STA) -no_splash -exit flow/views_read_lib.tcl) \
	done; \
	for mode in $(if $(filter sdc,$(VIEWS_READS)),$(VIEW_MODES)); do \
	  $(call read_view,sdc_$$mode,MODE=$$mode CORNERS="$(VIEW_CORNERS)" $(STA) -no_splash -threads $(PNR_THREADS) \
	    -exit flow/views_read_sdc.tcl) \
	done; \
	if [ -n "$(filter gds,$(VIEWS_READS))" ]; then \
	  $(call read_view,gds,klayout -b -rd gds=$(VIEWS_READ_DIR)/$(TOP).gds -rd lef=$(VIEWS_READ_DIR)/$(TOP).lef \
	    -rd top=$(TOP) -rd layers=$(PLATFORM_DIR)/KLayout/asap7.lyp -rd black_boxes='$(GDS_BLACK_BOXES)' \
	    -r scripts/read_gds.py) \
	fi; \
	exit $$status

# A truncated LEF, an SDC that sources a file outside the views, a functional
# SDC without the core reset's input delay (one endpoint, which the timer
# reports in the singular) and a shift SDC that holds scan_en at the clock
# gates must each fail their read, for their own reason, because the real
# views can fail the same read for another. The other views of a case are
# links to the real ones. The abstract must also be refused where the pins
# are not on the edges that the settings give, and the timing model where a
# port keeps its driving cell.
VIEWS_CASES_DIR := $(VIEWS_DIR)/cases
VIEWS_SDC_CASES := sdc_source_missing:sdc:sdc_func:'reads other files' \
  sdc_reset_no_input_delay:sdc:sdc_func:' 1 endpoints are unconstrained in func mode' \
  sdc_scan_enable_held:sdc:sdc_shift:'endpoints are unconstrained in shift mode'

views-read-cases: $(VIEWS_DIR)/views.sha256
	@rm -rf $(VIEWS_CASES_DIR)
	@for case in lef_truncated:lef:lef:'LEF data .* is discarded' $(VIEWS_SDC_CASES); do \
	  name=$$(echo "$$case" | cut -d: -f1); reads=$$(echo "$$case" | cut -d: -f2); \
	  log=$$(echo "$$case" | cut -d: -f3); cause=$$(echo "$$case" | cut -d: -f4-); \
	  dir=$(VIEWS_CASES_DIR)/$$name; mkdir -p $$dir; \
	  for file in $(VIEW_FILES); do ln -s $(abspath $(VIEWS_DIR))/$$file $$dir/$$file; done; \
	  case $$name in \
	    lef_truncated) rm $$dir/$(TOP).lef; head -n 2000 $(VIEWS_DIR)/$(TOP).lef > $$dir/$(TOP).lef;; \
	    sdc_source_missing) rm $$dir/$(TOP)_func.sdc $$dir/$(TOP)_shift.sdc; \
	      cp tests/cases/views_sdc_source_missing.sdc $$dir/$(TOP)_func.sdc; \
	      cp tests/cases/views_sdc_source_missing.sdc $$dir/$(TOP)_shift.sdc;; \
	    sdc_reset_no_input_delay) rm $$dir/$(TOP)_func.sdc; \
	      grep -v -E '^set_input_delay .*\[get_ports \{core_rst_n\}\]$$' $(VIEWS_DIR)/$(TOP)_func.sdc > $$dir/$(TOP)_func.sdc;; \
	    sdc_scan_enable_held) rm $$dir/$(TOP)_shift.sdc; \
	      cat $(VIEWS_DIR)/$(TOP)_shift.sdc tests/cases/views_scan_enable_held.sdc > $$dir/$(TOP)_shift.sdc;; \
	  esac; \
	  if $(MAKE) --no-print-directory views-read VIEWS_READ_DIR=$$dir VIEWS_READS=$$reads; then \
	    echo "FAIL: $$name passed"; exit 1; \
	  fi; \
	  grep -q -E "$$cause" $$dir/read/$$log.log || { echo "FAIL: $$name failed without: $$cause"; exit 1; }; \
	  echo "caught: $$name"; \
	done
	@mkdir -p $(VIEWS_CASES_DIR)/pins_moved
	@if RESULTS=$(VIEWS_CASES_DIR)/pins_moved FINAL_DIR=$(FINAL_DIR) MODE=func SETTINGS_EXTRA=tests/cases/views_pins_moved.tcl \
	     $(PNR) -threads $(PNR_THREADS) -exit flow/views.tcl > $(VIEWS_CASES_DIR)/pins_moved/views.log 2>&1; then \
	  echo "FAIL: pins_moved passed"; exit 1; \
	fi
	@grep -q 'pin errors' $(VIEWS_CASES_DIR)/pins_moved/views.log || { echo "FAIL: pins_moved failed without pin errors"; exit 1; }
	@echo "caught: pins_moved ($$(grep -o '[0-9]* pin errors' $(VIEWS_CASES_DIR)/pins_moved/views.log))"
	@mkdir -p $(VIEWS_CASES_DIR)/model_driven
	@ln -s $(abspath $(VIEWS_DIR))/$(TOP)_slow.spef $(VIEWS_CASES_DIR)/model_driven/$(TOP)_slow.spef
	@if RESULTS=$(VIEWS_CASES_DIR)/model_driven FINAL_DIR=$(FINAL_DIR) CORNER=slow SETTINGS_EXTRA=tests/cases/views_model_driven.tcl \
	     $(PNR) -threads $(PNR_THREADS) -exit flow/views_liberty.tcl > $(VIEWS_CASES_DIR)/model_driven/liberty.log 2>&1; then \
	  echo "FAIL: model_driven passed"; exit 1; \
	fi
	@grep -q 'keep a driving cell' $(VIEWS_CASES_DIR)/model_driven/liberty.log || { echo "FAIL: model_driven failed without a kept driving cell"; exit 1; }
	@echo "caught: model_driven ($$(grep -o '[0-9]* ports keep a driving cell' $(VIEWS_CASES_DIR)/model_driven/liberty.log))"
