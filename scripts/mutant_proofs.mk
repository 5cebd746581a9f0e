# ==============================================================================
# mutant_proofs.mk  Equivalence proofs of RTL mutants that no test can kill
# ==============================================================================

MUTANT_PROOFS      := $(sort $(wildcard tests/mutant_proofs/*.toml))
MUTANT_PROOF_CASES := $(sort $(wildcard tests/cases/mutant_proof_bad/*.toml))
MUTANT_PROOF_DIR   := $(BUILD)/mutant_proofs
MUTANT_PROOF_RUN   := python3 tests/mutant_proofs/run_proof.py

.PHONY: mutant-proofs mutant-proofs-selftest mutant-proof-case

# every proof runs, and any that does not end in a decided PASS fails the target
mutant-proofs:
	@failed=""; \
	 for spec in $(MUTANT_PROOFS); do \
	   $(MUTANT_PROOF_RUN) $$spec --out $(MUTANT_PROOF_DIR) || failed="$$failed $$(basename $$spec .toml)"; \
	 done; \
	 if [ -n "$$failed" ]; then echo "mutant-proofs: failed:$$failed"; exit 1; fi; \
	 echo "mutant-proofs: $(words $(MUTANT_PROOFS)) proofs passed"

# Each case gives one proof a mutation that changes an output, and that
# proof must end in a decided FAIL.
mutant-proofs-selftest:
	@for case in $(MUTANT_PROOF_CASES); do \
	   proof=$$(sed -n 's/^proof *= *"\(.*\)"/\1/p' $$case); \
	   $(MAKE) --no-print-directory mutant-proof-case PROOF=$$proof CASE=$$case || exit 1; \
	 done

mutant-proof-case:
	$(call expect_failure,mutant-proof-$(basename $(notdir $(CASE))),$(MUTANT_PROOF_RUN) \
	  tests/mutant_proofs/$(PROOF).toml --mutation $(CASE) --out $(MUTANT_PROOF_DIR),tests/cases/mutant_proof_bad/expected_faults)
