# ==============================================================================
# hold_assert.mk  Faulty case of the head hold assertion
# ==============================================================================

HOLD_CASE     := tests/cases/hold_read_bad
HOLD_CASE_DIR := $(BUILD)/hold_read_bad

.PHONY: hold-assert-case

# The bench runs from a copy whose controller keeps CLK running through tCCS
# in the column_stop cases, so the hold rises while data output is under way.
# The bench's own verdict is not used, because the simulator goes on after a
# failed assertion. Each line of expected_faults must appear in the run's log.
hold-assert-case:
	rm -rf $(HOLD_CASE_DIR)
	mkdir -p $(HOLD_CASE_DIR)/tools
	cp -r design.json rtl tb model $(HOLD_CASE_DIR)/
	cp tools/run_bench.sh tools/bench_files.sh $(HOLD_CASE_DIR)/tools/
	patch -s -d $(HOLD_CASE_DIR) -p1 < $(HOLD_CASE)/reads_through_tccs.patch
	-cd $(HOLD_CASE_DIR) && sh tools/run_bench.sh inject
	@log=$$(ls $(HOLD_CASE_DIR)/build/bench/*/inject.log 2>/dev/null | head -n 1); \
	 if [ -z "$$log" ]; then echo "hold-assert-case: the run left no log"; exit 1; fi; \
	 while read -r fault; do \
	   grep -qE -- "$$fault" "$$log" \
	     || { echo "hold-assert-case: not reported: $$fault"; exit 1; }; \
	 done < $(HOLD_CASE)/expected_faults
	@echo "hold-assert-case: the assertion fired on every target of the case"
