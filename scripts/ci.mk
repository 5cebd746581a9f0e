# ==============================================================================
# ci.mk  The project's test command, as CI runs it
# ==============================================================================

SIGNOFF_CI_OUT ?= build/signoff_ci

.PHONY: test test-front test-flow test-equiv test-early test-cases

# lock, design, bench, mutants and coverage on the RTL
test-front:
	signoff run $(SIGNOFF_TOML) --only lock,design,bench,mutants,coverage --out $(SIGNOFF_CI_OUT)

# synthesis through global placement, with the floorplan and scan check
test-flow:
	$(MAKE) ci-flow

# the placed, scan-stitched netlist against the RTL, and the DDR output muxes
# in it and in the synthesized netlist
test-equiv: test-flow
	$(MAKE) equiv EQUIV_NETLIST=$(PNR_DIR)/3_place.v
	$(MAKE) check-ddr-mux check-ddr-mux-selftest DDR_MUX_FINAL=$(PNR_DIR)/3_place.v

# constraints and taps of the placed design in every mode and corner
test-early: test-flow
	$(MAKE) early

# the floorplan check, the head hold assertion and the proofs must reject
# their faulty cases
test-cases:
	$(MAKE) check-floorplan-case
	$(MAKE) hold-assert-case
	$(MAKE) mutant-proofs mutant-proofs-selftest
	$(MAKE) ddr-mux-proof ddr-mux-proof-selftest

test: test-front test-flow test-equiv test-early test-cases
