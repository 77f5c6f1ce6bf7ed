# WHOLE SIGN-OFF
# The layout is built to GDS, ECOs included, then sign-off runs every check and
# the own checks follow. A miss fails unless signoff/pending lists it.
SIGNOFF_ARGS ?=
SIGNOFF_JOBS := 6
SIGNOFF_FREE_GB := 60
SIGNOFF_OWN_STEPS := reset-x reset-x-cases equiv scan-shift scan-shift-cases check_floorplan check_clock \
  check-gating check-vt check-cases

.PHONY: signoff signoff-own signoff-disk signoff-whole

# The whole run peaked at 37 GB and an earlier one stopped on a full disk, so
# the folders that it and the build write to must have room before it starts
signoff-disk:
	@mkdir -p $(BUILD_DIR) build
	@for folder in $(BUILD_DIR) build; do \
	  free=$$(df -P -k $$folder/ | awk 'NR == 2 { print int($$4 / 1048576) }'); \
	  test -n "$$free" || { echo "signoff: cannot read the free space under $$folder"; exit 1; }; \
	  if [ $$free -lt $(SIGNOFF_FREE_GB) ]; then \
	    echo "signoff: only $$free GB free under $$folder, a whole run needs $(SIGNOFF_FREE_GB) GB"; exit 1; \
	  fi; \
	  echo "signoff: $$free GB free under $$folder"; \
	done

# Sign-off reads the layout named in its configuration, which is build/$(LEVEL),
# so a build elsewhere would be judged by the wrong files
signoff-whole: signoff-disk
	@test "$$(realpath -m $(BUILD_DIR))" = "$$(realpath -m build/$(LEVEL))" || \
	  { echo "signoff: $(SIGNOFF_CONFIG) reads build/$(LEVEL), not BUILD_DIR=$(BUILD_DIR)"; exit 1; }
	@case " $(SIGNOFF_ARGS) " in *" --only"*|*" --early"*) \
	  echo "signoff: the whole run takes no --only or --early"; exit 1;; esac
	signoff run $(SIGNOFF_CONFIG) -j $(SIGNOFF_JOBS) $(SIGNOFF_ARGS)

signoff-own:
	$(call run_steps,$(SIGNOFF_OWN_STEPS))

# With --release nothing may stay open, the own checks' items included
ifneq ($(filter --release,$(SIGNOFF_ARGS)),)
signoff signoff-own: PENDING := /dev/null
endif

signoff: signoff-disk
	$(MAKE) --no-print-directory final
	$(call run_steps,signoff-whole $(SIGNOFF_OWN_STEPS))

# WORST REGISTER PATHS
# clk_core paths between registers and macros on the final layout, setup at SS
# and hold at FF in the functional mode, for the sign-off record
.PHONY: worst-paths

$(FINAL_DIR)/worst_paths.txt: $(FINAL_DIR)/$(TOP).odb flow/worst_paths.tcl $(SDC_FUNC)
	@test -n "$(PNR)" || { echo "PNR is not set: tools/tools.mk names the router"; exit 1; }
	rm -f $@
	@for corner in slow fast; do \
	  RESULTS=$(FINAL_DIR) CORNER=$$corner OUTPUT=$(FINAL_DIR)/worst_paths_$$corner.txt \
	    $(PNR) -threads $(PNR_THREADS) -exit flow/worst_paths.tcl > $(FINAL_DIR)/worst_paths_$$corner.log 2>&1 \
	    || { tail -n 30 $(FINAL_DIR)/worst_paths_$$corner.log; exit 1; }; \
	done
	{ cat $(FINAL_DIR)/worst_paths_slow.txt; echo; cat $(FINAL_DIR)/worst_paths_fast.txt; } > $@

worst-paths: $(FINAL_DIR)/worst_paths.txt
	@cat $<
