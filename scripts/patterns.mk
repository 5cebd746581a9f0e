# ==============================================================================
# patterns.mk  Stuck-at scan patterns and fault list
# ==============================================================================

PATTERNS_DIR     := $(BUILD)/patterns
PATTERN_NETLIST  ?= $(PNR_DIR)/7_eco.v
PATTERN_REPORT   ?= $(SCAN_REPORT)
PATTERN_SEED     ?= 1
PATTERN_THREADS  ?= 8
# CI passes --sat-faults 256 --sequence-faults 2000 here, which ends in about
# 15 minutes at 8 threads with test coverage near 85 %.
PATTERN_ARGS     ?=
PATTERN_SOLVER   := python-sat==1.9.dev27
PATTERN_ENGINE   := $(PATTERNS_DIR)/bin/libfaultsim.so
PATTERN_SOURCES  := $(wildcard dft/*.py)
CXX              ?= g++

.PHONY: patterns patterns-selftest check-sequence-selftest

$(PATTERN_ENGINE): dft/fault_sim.cpp dft/sequence_sim.cpp
	@mkdir -p $(dir $@)
	$(CXX) -O2 -std=c++17 -shared -fPIC -pthread -o $@ $^

patterns: $(PATTERN_ENGINE) $(PATTERN_SOURCES)
	@mkdir -p $(PATTERNS_DIR)
	python3 -c "import pysat; assert pysat.__version__ == '$(lastword $(subst ==, ,$(PATTERN_SOLVER)))'" 2>/dev/null || \
	  python3 -m pip install --quiet $(PATTERN_SOLVER)
	python3 dft/atpg.py --netlist $(PATTERN_NETLIST) --scan-report $(PATTERN_REPORT) \
	  --out $(PATTERNS_DIR) --engine $(PATTERN_ENGINE) \
	  --seed $(PATTERN_SEED) --threads $(PATTERN_THREADS) $(PATTERN_ARGS) \
	  | tee $(PATTERNS_DIR)/generate.log

# The case is the real scan report with chain 1 one flop longer than the
# netlist's, which the chain trace must reject.
patterns-selftest: $(PATTERN_ENGINE)
	@mkdir -p $(PATTERNS_DIR)/selftest
	awk -f tests/cases/scan_bad/lengthen_chain.awk $(PATTERN_REPORT) > $(PATTERNS_DIR)/selftest/scan.rpt
	$(call expect_failure,patterns,python3 dft/atpg.py --netlist $(PATTERN_NETLIST) \
	  --scan-report $(PATTERNS_DIR)/selftest/scan.rpt --out $(PATTERNS_DIR)/selftest \
	  --engine $(PATTERN_ENGINE) --threads $(PATTERN_THREADS),tests/cases/patterns_bad/expected_faults)

# The case is the pattern file with one reset value of the chain test's first
# unload inverted, which the good machine of the sequential grading must
# contradict. The first 63 faults fill one word, so the run is short.
check-sequence-selftest: $(PATTERN_ENGINE)
	@mkdir -p $(PATTERNS_DIR)/sequence_bad
	python3 tests/cases/sequence_bad/flip_unload.py $(PATTERN_STIL) $(PATTERNS_DIR)/sequence_bad/flipped.stil
	$(call expect_failure,check-sequence,python3 dft/sequence.py --netlist $(PATTERN_NETLIST) \
	  --scan-report $(PATTERN_REPORT) --stil $(PATTERNS_DIR)/sequence_bad/flipped.stil --faults $(PATTERN_FAULTS) \
	  --engine $(PATTERN_ENGINE) --threads $(PATTERN_THREADS) --patterns 0 --first 63 \
	  --out $(PATTERNS_DIR)/sequence_bad,tests/cases/sequence_bad/expected_faults)
