# sequential equivalence proofs of the mutants that no bench run can see, and the fill stage's
# credit rule that top_102 assumes at the bank
.PHONY: mutants-proofs mutants-proofs-bad

MUTANTS_WORK ?= build/mutants_proofs
MUTANTS_PROOFS ?= top_23 top_95 top_106 bank_105 top_102
# solver processes a proof runs at once; top_102 has 216 tasks (about 45 minutes at 2)
MUTANTS_JOBS ?= 2

# every proof must end PROVED; undecided and timed-out runs count as failures
mutants-proofs:
	@failed=0; \
	for proof in $(MUTANTS_PROOFS); do \
	  python3 formal/mutants/$$proof.py --jobs $(MUTANTS_JOBS) --work $(MUTANTS_WORK) || failed=1; \
	done; \
	python3 formal/fill_credit.py --work $(MUTANTS_WORK) || failed=1; \
	test $$failed -eq 0

# the same proofs on a visible mutant of the same signal, each of which must fail
mutants-proofs-bad:
	@failed=0; \
	for proof in $(MUTANTS_PROOFS); do \
	  if python3 formal/mutants/$$proof.py --bad --jobs $(MUTANTS_JOBS) --work $(MUTANTS_WORK); then \
	    echo "$$proof: a visible mutant was proved equal"; failed=1; \
	  fi; \
	done; \
	if python3 formal/fill_credit.py --bad --depth 10 --work $(MUTANTS_WORK); then \
	  echo "fill_credit: the stage without its credit check was proved"; failed=1; \
	fi; \
	test $$failed -eq 0
