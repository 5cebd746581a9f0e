# ==============================================================================
# pattern_bench.mk  Scan patterns on the netlist and the fault sample
# ==============================================================================

PATTERN_STIL          ?= $(BUILD)/patterns/nfe_chip.stil
PATTERN_FAULTS        ?= $(BUILD)/patterns/faults.csv
PATTERN_BENCH_NETLIST ?= $(PNR_DIR)/7_eco.v
PATTERN_BENCH_THREADS ?= 8
PATTERN_BENCH_RANGES  ?= 4
PATTERN_BENCH_OUT     ?= $(BUILD)/checks/patterns
PATTERN_BENCH_CASES   := tests/cases
FAULT_SAMPLE_SEED     ?= 1
FAULT_SAMPLE_PATTERNS ?= 0-3

PATTERN_BENCH_RANGE   := $(if $(PATTERN_BENCH_FIRST),--first $(PATTERN_BENCH_FIRST) --last $(PATTERN_BENCH_LAST))

pattern_sim = tools/run_pattern_sim.sh --threads $(PATTERN_BENCH_THREADS) $(1) $(PATTERN_BENCH_NETLIST) $(2) $(3)

.PHONY: check-patterns check-patterns-selftest check-fault-sample check-fault-sample-selftest

# ==============================================================================
# Whole pattern set
# ==============================================================================

# PATTERN_BENCH_FIRST and PATTERN_BENCH_LAST take a named range of the file
check-patterns:
	$(call pattern_sim,--ranges $(PATTERN_BENCH_RANGES) $(PATTERN_BENCH_RANGE),$(PATTERN_STIL),$(PATTERN_BENCH_OUT)/all)

# ==============================================================================
# Faulty pattern files
# ==============================================================================

# The flipped bit lies in the chain test, the second clock and the early
# scan_en fall in the first capture pattern, the onfi_clk pulse in the first
# SRAM capture, the clocked reset release in the reset pattern, and the Loop
# ahead of the chain test, so each case runs only that part.
check-patterns-selftest:
	@mkdir -p $(PATTERN_BENCH_OUT)/cases
	python3 $(PATTERN_BENCH_CASES)/patterns_bit_flipped/flip_bit.py $(PATTERN_STIL) $(PATTERN_BENCH_OUT)/cases/bit_flipped.stil
	$(call expect_failure,check-patterns-bit-flipped,$(call pattern_sim,--chain-only,\
	  $(PATTERN_BENCH_OUT)/cases/bit_flipped.stil,$(PATTERN_BENCH_OUT)/bit_flipped),$(PATTERN_BENCH_CASES)/patterns_bit_flipped/expected_faults)
	python3 $(PATTERN_BENCH_CASES)/patterns_two_clocks/pulse_two_clocks.py $(PATTERN_STIL) $(PATTERN_BENCH_OUT)/cases/two_clocks.stil
	$(call expect_failure,check-patterns-two-clocks,$(call pattern_sim,--first $$(cat $(PATTERN_BENCH_OUT)/cases/two_clocks.stil.pattern) --last $$(cat $(PATTERN_BENCH_OUT)/cases/two_clocks.stil.pattern),\
	  $(PATTERN_BENCH_OUT)/cases/two_clocks.stil,$(PATTERN_BENCH_OUT)/two_clocks),$(PATTERN_BENCH_CASES)/patterns_two_clocks/expected_faults)
	python3 $(PATTERN_BENCH_CASES)/patterns_two_domains/pulse_second_domain.py $(PATTERN_STIL) $(PATTERN_BENCH_OUT)/cases/two_domains.stil
	$(call expect_failure,check-patterns-two-domains,$(call pattern_sim,--first $$(cat $(PATTERN_BENCH_OUT)/cases/two_domains.stil.pattern) --last $$(cat $(PATTERN_BENCH_OUT)/cases/two_domains.stil.pattern),\
	  $(PATTERN_BENCH_OUT)/cases/two_domains.stil,$(PATTERN_BENCH_OUT)/two_domains),$(PATTERN_BENCH_CASES)/patterns_two_domains/expected_faults)
	python3 $(PATTERN_BENCH_CASES)/patterns_rst_n_moves/release_on_clock.py $(PATTERN_STIL) $(PATTERN_BENCH_OUT)/cases/rst_n_moves.stil
	$(call expect_failure,check-patterns-rst-n-moves,$(call pattern_sim,--first $$(cat $(PATTERN_BENCH_OUT)/cases/rst_n_moves.stil.pattern) --last $$(cat $(PATTERN_BENCH_OUT)/cases/rst_n_moves.stil.pattern),\
	  $(PATTERN_BENCH_OUT)/cases/rst_n_moves.stil,$(PATTERN_BENCH_OUT)/rst_n_moves),$(PATTERN_BENCH_CASES)/patterns_rst_n_moves/expected_faults)
	python3 $(PATTERN_BENCH_CASES)/patterns_scan_en_moves/fall_on_clock.py $(PATTERN_STIL) $(PATTERN_BENCH_OUT)/cases/scan_en_moves.stil
	$(call expect_failure,check-patterns-scan-en-moves,$(call pattern_sim,--first $$(cat $(PATTERN_BENCH_OUT)/cases/scan_en_moves.stil.pattern) --last $$(cat $(PATTERN_BENCH_OUT)/cases/scan_en_moves.stil.pattern),\
	  $(PATTERN_BENCH_OUT)/cases/scan_en_moves.stil,$(PATTERN_BENCH_OUT)/scan_en_moves),$(PATTERN_BENCH_CASES)/patterns_scan_en_moves/expected_faults)
	awk -f $(PATTERN_BENCH_CASES)/patterns_refused/add_loop.awk $(PATTERN_STIL) > $(PATTERN_BENCH_OUT)/cases/refused.stil
	$(call expect_failure,check-patterns-refused,$(call pattern_sim,--chain-only,\
	  $(PATTERN_BENCH_OUT)/cases/refused.stil,$(PATTERN_BENCH_OUT)/refused),$(PATTERN_BENCH_CASES)/patterns_refused/expected_faults)

# ==============================================================================
# Sampled faults forced in the bench
# ==============================================================================

# Faults other than DT run the chain test and patterns $(FAULT_SAMPLE_PATTERNS).
check-fault-sample:
	python3 scripts/fault_crosscheck.py --faults $(PATTERN_FAULTS) --stil $(PATTERN_STIL) \
	  --netlist $(PATTERN_BENCH_NETLIST) --seed $(FAULT_SAMPLE_SEED) --subset $(FAULT_SAMPLE_PATTERNS) \
	  --threads $(PATTERN_BENCH_THREADS) --out $(PATTERN_BENCH_OUT)/faults

# The case list holds a scan flop output stuck at 1, which the chain test
# shows, under class UD, and its neighbour under class DT.
check-fault-sample-selftest:
	$(call expect_failure,check-fault-sample,python3 scripts/fault_crosscheck.py \
	  --faults $(PATTERN_BENCH_CASES)/fault_sample_bad/faults.csv --stil $(PATTERN_STIL) \
	  --netlist $(PATTERN_BENCH_NETLIST) --seed $(FAULT_SAMPLE_SEED) --subset $(FAULT_SAMPLE_PATTERNS) \
	  --threads $(PATTERN_BENCH_THREADS) --out $(PATTERN_BENCH_OUT)/faults_bad,$(PATTERN_BENCH_CASES)/fault_sample_bad/expected_faults)
