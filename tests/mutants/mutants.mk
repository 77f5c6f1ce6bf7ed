# MUTANT PROOFS
# These targets are not in make check. Each patch of tests/cases/ is applied to
# a copy of rtl/ and sim/ in the build folder.
MUTANTS_DIR := $(BUILD_DIR)/mutants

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
	rm -rf $(1) && mkdir -p $(1) && cp -r rtl sim tests/mutants/$(3).sby tests/mutants/$(3)_check.sv $(1)/ \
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

