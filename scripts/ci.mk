# ==============================================================================
# ci.mk  The project's test command, as CI runs it
# ==============================================================================

SIGNOFF_CI_OUT ?= build/signoff_ci

.PHONY: test test-front test-flow test-equiv test-early test-patterns test-cases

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

# stuck-at patterns of the placed, scan-stitched netlist with a small solver
# budget and 2,000 undetected faults graded through the shift, the first
# patterns and the first SRAM captures on that netlist in the simulator, and
# the faulty cases of the generator, the shift grading and the pattern bench
CI_PATTERN_VARS = BUILD=$(BUILD)/ci_patterns PATTERN_NETLIST=$(abspath $(PNR_DIR))/3_place.v \
                  PATTERN_REPORT=$(abspath $(PNR_DIR))/3_place_scan.rpt \
                  PATTERN_BENCH_NETLIST=$(abspath $(PNR_DIR))/3_place.v \
                  PATTERN_ARGS="--sat-faults 256 --sequence-faults 2000" PATTERN_THREADS=8 \
                  PATTERN_BENCH_THREADS=8

test-patterns: test-flow
	$(MAKE) patterns patterns-selftest check-sequence-selftest $(CI_PATTERN_VARS)
	$(MAKE) check-patterns $(CI_PATTERN_VARS) PATTERN_BENCH_FIRST=0 PATTERN_BENCH_LAST=7
	first=$$(awk '$$1 == "first_sram_pattern" {print $$2}' $(BUILD)/ci_patterns/patterns/report.txt); \
	  case "$$first" in ''|*[!0-9]*) echo "no SRAM capture in the CI patterns"; exit 1 ;; esac; \
	  $(MAKE) check-patterns $(CI_PATTERN_VARS) PATTERN_BENCH_FIRST=$$first PATTERN_BENCH_LAST=$$((first + 3)) \
	    PATTERN_BENCH_OUT=$(BUILD)/ci_patterns/checks/patterns_sram
	$(MAKE) check-patterns-selftest $(CI_PATTERN_VARS)

# the floorplan check, the head hold and power rule assertions, the spare
# check, the power breakdown and the proofs must reject their faulty cases
test-cases:
	$(MAKE) check-floorplan-case
	$(MAKE) power-assert-case
	$(MAKE) check-spares-selftest power-breakdown-selftest
	$(MAKE) hold-assert-case
	$(MAKE) mutant-proofs mutant-proofs-selftest
	$(MAKE) ddr-mux-proof ddr-mux-proof-selftest

test: test-front test-flow test-equiv test-early test-patterns test-cases
