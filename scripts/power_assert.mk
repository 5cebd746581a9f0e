# ==============================================================================
# power_assert.mk  Faulty cases of the power rule assertions
# ==============================================================================

POWER_CASE     := tests/cases/power_rules_bad
POWER_CASE_DIR := $(BUILD)/power_rules_bad

.PHONY: power-assert-case

# Each patch breaks one clock gate's enable in a copy of the design, so that
# the gate runs while its registers have no work. The first patch is the
# sign-off draw's mutant 24 of release 2.0, which inverts the load term of a
# busy timer's enable. A line of cases gives the patch, the bench run and the
# message that must appear in that run's log. The bench's own verdict is not
# used, because the simulator goes on after a failed assertion.
power-assert-case:
	@rm -rf $(POWER_CASE_DIR)
	@while IFS='|' read -r patch run message; do \
	   case_dir=$(POWER_CASE_DIR)/$${patch%.patch}; \
	   if [ ! -d $$case_dir ]; then \
	     mkdir -p $$case_dir/tools; \
	     cp -r design.json rtl tb model $$case_dir/; \
	     cp tools/run_bench.sh tools/bench_files.sh $$case_dir/tools/; \
	     patch -s -d $$case_dir -p1 < $(POWER_CASE)/$$patch || exit 1; \
	   fi; \
	   log=$$(ls $$case_dir/build/bench/*/$$run.log 2>/dev/null | head -n 1); \
	   if [ -z "$$log" ]; then \
	     (cd $$case_dir && sh tools/run_bench.sh $$run > /dev/null 2>&1); \
	     log=$$(ls $$case_dir/build/bench/*/$$run.log 2>/dev/null | head -n 1); \
	   fi; \
	   if [ -z "$$log" ]; then echo "power-assert-case: $$patch left no log"; exit 1; fi; \
	   grep -qF -- "$$message" "$$log" \
	     || { echo "power-assert-case: $$patch: not reported: $$message"; exit 1; }; \
	   echo "power-assert-case: $$patch: $$message"; \
	 done < $(POWER_CASE)/cases
	@echo "power-assert-case: every broken enable fired its assertion"
