# MUTANT PROOFS, OUTPUT HASH PROBE AND FAULTY RTL COPIES
# These targets are not in make check. The proofs take under a minute, but the
# probe builds the bench at least twice and runs it over a hundred times, and
# each faulty copy is a bench build of its own (about 5 minutes each on a shared
# machine). Each patch of tests/cases/ is applied to a copy of rtl/ and sim/ in
# the build folder.
MUTANTS_DIR := $(BUILD_DIR)/mutants
BENCH_FILES = $(shell $(call BENCH_QUERY,"\n".join(d["bench"]["files"])))

copy_design = rm -rf $(1) && mkdir -p $(1) && cp -r rtl sim $(1)/ && patch -s -d $(1) -p1 < $(2)

# The survivors and the bench's new checks are those of release 1.1, so the
# proofs and the faulty copies start from its RTL in the repository's history
RELEASE_COMMIT := b95587b
copy_release_design = rm -rf $(1) && mkdir -p $(1) && git archive $(RELEASE_COMMIT) rtl sim | tar -x -C $(1) \
  && patch -s -d $(1) -p1 < $(2)

# A run passes as in make sim: its last bench line is BENCH PASS and no BENCH FAIL
bench_passed = [ "$$(grep -v '^- ' $(1) | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $(1)

# PROOFS BY K-INDUCTION
# Each entry is the mutant, its patch and the proof job. sby exits 0 on a proof
# and 2 on a failed assertion. An undecided step or a time-out gives another code
# and fails both targets. Both jobs run smtbmc with z3, because no proof that
# touches a 64-bit sum may run on Yices.
PROOF_JOBS := 1:mutant_1_lru_deferred:lookup_lru 28:mutant_28_next_valid:tracker_next_valid

# Bad inputs: the same mutant and job with a patch of the job's own check
PROOF_CASES := 1:mutant_1_lru_deferred:lookup_lru:mutant_1_one_reset_edge \
  28:mutant_28_next_valid:tracker_next_valid:mutant_28_unguarded

.PHONY: mutant-proofs mutant-proofs-cases

# Copy folder, mutant patch, job, and the patch of the check or nothing
define run_proof
	rm -rf $(1) && mkdir -p $(1) && git archive $(RELEASE_COMMIT) rtl sim | tar -x -C $(1) \
	  && cp tests/mutants/$(3).sby tests/mutants/$(3)_check.sv $(1)/ \
	  && patch -s -d $(1) -p1 < tests/cases/$(2).patch \
	  && { test -z "$(4)" || patch -s -d $(1) -p1 < tests/cases/$(4).patch; } || exit 1; \
	(cd $(1) && TMPDIR=/tmp sby -f $(3).sby > sby.log 2>&1); status=$$?; \
	grep -h 'summary: *\(engine\|successful\|failed\)\|DONE' $(1)/sby.log | sed 's/^SBY *[0-9:]* */  /'
endef

mutant-proofs:
	@for job in $(PROOF_JOBS); do \
	  number=$$(echo $$job | cut -d: -f1); patch=$$(echo $$job | cut -d: -f2); name=$$(echo $$job | cut -d: -f3); \
	  echo "=== mutant $$number, $$name"; \
	  $(call run_proof,$(MUTANTS_DIR)/proof_$$number,$$patch,$${name},); \
	  if [ $$status -ne 0 ]; then echo "FAIL: mutant $$number not proved, exit $$status (see $(MUTANTS_DIR)/proof_$$number/sby.log)"; exit 1; fi; \
	  echo "proved: mutant $$number"; \
	done

mutant-proofs-cases:
	@for job in $(PROOF_CASES); do \
	  number=$$(echo $$job | cut -d: -f1); patch=$$(echo $$job | cut -d: -f2); name=$$(echo $$job | cut -d: -f3); \
	  case=$$(echo $$job | cut -d: -f4); \
	  echo "=== $$case"; \
	  $(call run_proof,$(MUTANTS_DIR)/$$case,$$patch,$${name},$$case); \
	  if [ $$status -eq 0 ]; then echo "FAIL: $$case proved"; exit 1; fi; \
	  if [ $$status -ne 2 ] || ! grep -q 'failed assertion' $(MUTANTS_DIR)/$$case/sby.log; then \
	    echo "FAIL: $$case ended without a counterexample, exit $$status"; exit 1; \
	  fi; \
	  echo "caught: $$case"; \
	done

# OUTPUT HASH PROBE
# The bench is built with a probe bound to the top's ports, which folds every
# output into a hash in every cycle, and each design runs the runs of
# $(DESIGN_JSON) from all ones with seed 1. Sign-off's mutated RTL selects one
# mutant by plusarg, and make check-function leaves it in its output folder.
# Its survivors are compared with the same flattened RTL without a mutant, which
# is not cycle for cycle the RTL (runs/mutants.rst, attempt 7). Survivors in
# OUTPUT_HASH_SAME must give equal hashes in every run, and those in
# OUTPUT_HASH_TIMING must differ somewhere, with the first changes listed.
OUTPUT_HASH_DIR := $(MUTANTS_DIR)/output_hash
MUTATED_RTL ?= $(SIGNOFF_OUT)/function/mutants/mutated.v
OUTPUT_HASH_SAME ?= 0 1 13 17 21 28
OUTPUT_HASH_TIMING ?= 16
OUTPUT_HASH_CASES := $(wildcard tests/cases/output_hash_*.patch)
OUTPUT_HASH := python3 tests/mutants/output_hash.py

# The flattened mutated RTL carries its own modules, so only the models are added
HASH_BENCH_BUILD = verilator --binary --timing -j 4 -Wno-fatal --x-initial unique --x-assign unique \
  --top-module vet_tb $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) tests/mutants/vet_output_hash.sv -Mdir

$(OUTPUT_HASH_DIR)/reference/obj/Vvet_tb: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv) \
    tests/mutants/vet_output_hash.sv | $(DESIGN_JSON)
	@mkdir -p $(OUTPUT_HASH_DIR)/reference
	$(HASH_BENCH_BUILD) $(@D) $(RTL_FILES) > $(OUTPUT_HASH_DIR)/reference/build.log 2>&1 \
	  || { tail -n 20 $(OUTPUT_HASH_DIR)/reference/build.log; exit 1; }

$(OUTPUT_HASH_DIR)/mutated/obj/Vvet_tb: $(MUTATED_RTL) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv) \
    tests/mutants/vet_output_hash.sv | $(DESIGN_JSON)
	@mkdir -p $(OUTPUT_HASH_DIR)/mutated
	$(HASH_BENCH_BUILD) $(@D) $(MUTATED_RTL) > $(OUTPUT_HASH_DIR)/mutated/build.log 2>&1 \
	  || { tail -n 20 $(OUTPUT_HASH_DIR)/mutated/build.log; exit 1; }

$(MUTATED_RTL):
	@echo "no mutated RTL at $@: run make check-function, or give MUTATED_RTL"; exit 1

.PHONY: output-hash output-hash-reference output-hash-cases

$(OUTPUT_HASH_DIR)/reference/runs/hashes.json: $(OUTPUT_HASH_DIR)/reference/obj/Vvet_tb
	$(OUTPUT_HASH) run --design $(DESIGN_JSON) --bench $< --out $(@D) --trace

output-hash-reference: $(OUTPUT_HASH_DIR)/reference/runs/hashes.json

# The flattened RTL without a mutant is listed against the RTL and not judged
output-hash: output-hash-reference $(OUTPUT_HASH_DIR)/mutated/obj/Vvet_tb
	@status=0; \
	for mutant in none $(OUTPUT_HASH_SAME) $(OUTPUT_HASH_TIMING); do \
	  out=$(OUTPUT_HASH_DIR)/mutated/$$mutant; select=""; \
	  test $$mutant = none || select="--plusarg +signoff_mutant=$$mutant"; \
	  $(OUTPUT_HASH) run --design $(DESIGN_JSON) --bench $(OUTPUT_HASH_DIR)/mutated/obj/Vvet_tb --out $$out \
	    --trace $$select > $$out.log 2>&1 || { cat $$out.log; exit 1; }; \
	done; \
	echo "=== flattened RTL without a mutant against the RTL"; \
	$(OUTPUT_HASH) compare $(OUTPUT_HASH_DIR)/reference/runs $(OUTPUT_HASH_DIR)/mutated/none --changes 1; \
	for mutant in $(OUTPUT_HASH_SAME); do \
	  echo "=== mutant $$mutant"; \
	  $(OUTPUT_HASH) compare $(OUTPUT_HASH_DIR)/mutated/none $(OUTPUT_HASH_DIR)/mutated/$$mutant || status=1; \
	done; \
	for mutant in $(OUTPUT_HASH_TIMING); do \
	  echo "=== mutant $$mutant"; \
	  $(OUTPUT_HASH) compare $(OUTPUT_HASH_DIR)/mutated/none $(OUTPUT_HASH_DIR)/mutated/$$mutant --changes 1 --expect-differ \
	    || status=1; \
	done; exit $$status

# A design copy that changes an output must give other hashes
output-hash-cases: output-hash-reference
	@test -n "$(OUTPUT_HASH_CASES)" || { echo "no cases for the output hash"; exit 1; }
	@for case in $(OUTPUT_HASH_CASES); do \
	  name=$$(basename $$case .patch); copy=$(OUTPUT_HASH_DIR)/$$name; \
	  $(call copy_design,$$copy,$$case) || exit 1; \
	  $(HASH_BENCH_BUILD) $$copy/obj $(addprefix $$copy/,$(RTL_FILES)) > $$copy/build.log 2>&1 \
	    || { tail -n 20 $$copy/build.log; exit 1; }; \
	  $(OUTPUT_HASH) run --design $(DESIGN_JSON) --bench $$copy/obj/Vvet_tb --out $$copy/runs --trace \
	    > $$copy/runs.log 2>&1 || { cat $$copy/runs.log; exit 1; }; \
	  if $(OUTPUT_HASH) compare $(OUTPUT_HASH_DIR)/reference/runs $$copy/runs --expect-differ; then \
	    echo "caught: $$case"; else echo "FAIL: $$case gave the release's hashes"; exit 1; fi; \
	done

# FAULTY RTL COPIES FOR THE BENCH
# Each line of tests/mutants/bench_faults.txt names a patch, the bench test that
# must fail on it and the start of the error text that the test must print. The
# copy is built as make sim builds the bench, and again only when the patch, the
# RTL or the bench changes. The test must also pass on the RTL checked out.
BENCH_FAULTS := tests/mutants/bench_faults.txt
BENCH_FAULTS_DIR := $(MUTANTS_DIR)/bench_faults

.PHONY: bench-fault-cases
bench-fault-cases: $(SIM_DIR)/obj/Vvet_tb
	@period=$$($(call BENCH_QUERY,d["clocks"][0]["period_ns"])); mkdir -p $(BENCH_FAULTS_DIR); \
	test -s $(BENCH_FAULTS) || { echo "no cases in $(BENCH_FAULTS)"; exit 1; }; \
	while read -r patch test expected; do \
	  name=$$(basename $$patch .patch); copy=$(BENCH_FAULTS_DIR)/$$name; release=$(BENCH_FAULTS_DIR)/release_$$test.log; \
	  $(SIM_DIR)/obj/Vvet_tb +test=$$test +period_ns=$$period > $$release 2>&1 < /dev/null; \
	  $(call bench_passed,$$release) || { echo "FAIL: $$test fails on the release (see $$release)"; exit 1; }; \
	  stamp=$$(cat tests/cases/$$patch $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) | sha256sum); \
	  if [ ! -x $$copy/obj/Vvet_tb ] || [ "$$(cat $$copy/stamp 2>/dev/null)" != "$$stamp" ]; then \
	    $(call copy_release_design,$$copy,tests/cases/$$patch) || exit 1; \
	    verilator --binary --timing -j 4 -Wno-fatal --top-module vet_tb -Mdir $$copy/obj \
	      $(addprefix $$copy/,$(RTL_FILES)) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) \
	      > $$copy/build.log 2>&1 < /dev/null || { tail -n 20 $$copy/build.log; exit 1; }; \
	    echo "$$stamp" > $$copy/stamp; \
	  fi; \
	  $$copy/obj/Vvet_tb +test=$$test +period_ns=$$period > $$copy/$$test.log 2>&1 < /dev/null; \
	  if $(call bench_passed,$$copy/$$test.log); then echo "FAIL: $$patch passed $$test"; exit 1; fi; \
	  line=$$(grep -m 1 -F "$$expected" $$copy/$$test.log); \
	  test -n "$$line" || { echo "FAIL: $$patch failed $$test without '$$expected'"; grep -m 3 ERROR $$copy/$$test.log; exit 1; }; \
	  echo "caught: $$patch by $$test"; echo "  $$line"; \
	done < $(BENCH_FAULTS)

# LOCK INSERT PROBE
# Survivor 11 of vet_engine_1300's draw keeps the old head CPN when an insert
# meets the free of the only lock-table entry. The migration run is made at
# both grades' periods, on the RTL and on a copy with the mutant, with a probe
# bound to the lock table that counts such inserts (its count follows the
# bench's last line). The target holds the
# records' claim: at 851 ps the run meets that case and catches the mutant, at
# 769 ps it never meets it and the mutant passes. A patch that only splits the
# register without the fault (tests/cases/mutant_11_split_only.patch) must make
# the target fail.
LOCK_PROBE_DIR := $(MUTANTS_DIR)/lock_insert
LOCK_PROBE_MUTANT ?= tests/cases/mutant_11_head_cpn.patch
LOCK_PROBE_ERROR := after its migration
LOCK_PROBE_BUILD = verilator --binary --timing -j 4 -Wno-fatal --top-module vet_tb \
  $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) tests/mutants/vet_lock_insert_probe.sv -Mdir

$(LOCK_PROBE_DIR)/rtl/obj/Vvet_tb: $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(wildcard tb/*.sv) \
    tests/mutants/vet_lock_insert_probe.sv
	@mkdir -p $(LOCK_PROBE_DIR)/rtl
	$(LOCK_PROBE_BUILD) $(@D) $(RTL_FILES) > $(LOCK_PROBE_DIR)/rtl/build.log 2>&1 \
	  || { tail -n 20 $(LOCK_PROBE_DIR)/rtl/build.log; exit 1; }

.PHONY: lock-insert-probe
lock-insert-probe: $(LOCK_PROBE_DIR)/rtl/obj/Vvet_tb
	@copy=$(LOCK_PROBE_DIR)/mutant; \
	stamp=$$(cat $(LOCK_PROBE_MUTANT) $(RTL_FILES) $(MACRO_MODELS) $(CELL_MODELS) $(BENCH_FILES) \
	  tests/mutants/vet_lock_insert_probe.sv | sha256sum); \
	if [ ! -x $$copy/obj/Vvet_tb ] || [ "$$(cat $$copy/stamp 2>/dev/null)" != "$$stamp" ]; then \
	  $(call copy_design,$$copy,$(LOCK_PROBE_MUTANT)) || exit 1; \
	  $(LOCK_PROBE_BUILD) $$copy/obj $(addprefix $$copy/,$(RTL_FILES)) > $$copy/build.log 2>&1 < /dev/null \
	    || { tail -n 20 $$copy/build.log; exit 1; }; \
	  echo "$$stamp" > $$copy/stamp; \
	fi; \
	status=0; \
	for grade in 851:design.json 769:design_1300.json; do \
	  ps=$${grade%%:*}; period=$$(python3 -c "import json; print(json.load(open('$${grade#*:}'))['clocks'][0]['period_ns'])"); \
	  for design in rtl mutant; do \
	    log=$(LOCK_PROBE_DIR)/$$design/migration_$$ps.log; \
	    $(LOCK_PROBE_DIR)/$$design/obj/Vvet_tb +test=migration +period_ns=$$period > $$log 2>&1 < /dev/null; \
	    counts=$$(grep -h '^PROBE inserts' $$log); \
	    test -n "$$counts" || { echo "FAIL: no probe count in $$log"; exit 1; }; \
	    at_free=$$(echo "$$counts" | sed 's/.*at last free //'); \
	    if [ "$$(grep -v '^- \|^PROBE' $$log | tail -n 1)" = "BENCH PASS" ] && ! grep -q 'BENCH FAIL' $$log; then verdict=passes; \
	    elif grep -q -F "$(LOCK_PROBE_ERROR)" $$log; then verdict=caught; else verdict=other; fi; \
	    echo "$$ps ps, $$design: $$(echo $$counts | sed 's/^PROBE //'); migration run $$verdict"; \
	    grep -h -m 1 -F "$(LOCK_PROBE_ERROR)" $$log | sed 's/^/  /'; \
	    case $$ps:$$design:$$verdict in \
	      851:rtl:passes|769:rtl:passes|769:mutant:passes) ;; \
	      851:mutant:caught) ;; \
	      *) echo "FAIL: expected the RTL to pass, and the mutant to be caught at 851 ps only"; status=1;; \
	    esac; \
	    if [ $$design = rtl ] && [ $$ps = 851 ] && [ "$$at_free" -eq 0 ]; then \
	      echo "FAIL: the 851 ps run met no insert at the last free"; status=1; fi; \
	    if [ $$design = rtl ] && [ $$ps = 769 ] && [ "$$at_free" -ne 0 ]; then \
	      echo "FAIL: the 769 ps run met an insert at the last free"; status=1; fi; \
	  done; \
	done; exit $$status
