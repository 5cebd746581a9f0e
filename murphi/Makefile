# ============================================================================
# Makefile  protocol model checks
# ============================================================================

BUILD   := ../build/murphi
THREADS := 2
LIMIT   := 300

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16

# ----------------------------------------------------------------------------
# Checks
# ----------------------------------------------------------------------------

# Release 1.0 of the head hold must show the stale head word, so its run
# fails when the checker finds no error or another one.
PASSING := link_messages read_pipeline_1_1
FAILING := read_pipeline_1_0
OPEN    := read_pipeline_list

EXPECT_read_pipeline_1_0 := stale head word output

.PHONY: model model-list check-tools clean
.PHONY: $(addprefix run-,$(PASSING) $(OPEN)) $(addprefix expect-,$(FAILING))

model: $(addprefix run-,$(PASSING)) $(addprefix expect-,$(FAILING))

model-list: $(addprefix run-,$(OPEN))

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: install the Debian package with 'apt-get install rumur'"; exit 1; }
	@command -v timeout >/dev/null || { echo "timeout not found (coreutils)"; exit 1; }

$(BUILD):
	mkdir -p $@

# ----------------------------------------------------------------------------
# Read pipeline variants
# ----------------------------------------------------------------------------

# Each variant is the model with its constants set, and fails to build when
# the constant line is not found.
$(BUILD)/read_pipeline_1_0.m: read_pipeline.m | $(BUILD)
	grep -q '^  HOLD_ASYNC : false;' $<
	cp $< $@

$(BUILD)/read_pipeline_1_1.m: read_pipeline.m | $(BUILD)
	sed 's/^  HOLD_ASYNC : false;/  HOLD_ASYNC : true;/' $< > $@.new
	grep -q '^  HOLD_ASYNC : true;' $@.new
	mv $@.new $@

$(BUILD)/read_pipeline_list.m: $(BUILD)/read_pipeline_1_1.m
	sed 's/^  LIST_RULE  : false;/  LIST_RULE  : true;/' $< > $@.new
	grep -q '^  LIST_RULE  : true;' $@.new
	mv $@.new $@

# ----------------------------------------------------------------------------
# Verifiers
# ----------------------------------------------------------------------------

$(BUILD)/%.c: %.m | check-tools $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%.c: $(BUILD)/%.m | check-tools
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# ----------------------------------------------------------------------------
# Runs
# ----------------------------------------------------------------------------

# A run past the limit fails: the model must then be cut down.
define timed_run
	@echo "model $*: checking with $(THREADS) threads, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; echo $$? > $(BUILD)/$*.status; \
	end=$$(date +%s); \
	grep -v 'states explored\|liveness constraints proved' $(BUILD)/$*.log | tail -n 8; \
	echo "model $*: exit $$(cat $(BUILD)/$*.status) after $$((end - start)) s"
endef

$(addprefix run-,$(PASSING) $(OPEN)): run-%: $(BUILD)/%
	$(timed_run)
	@status=$$(cat $(BUILD)/$*.status); \
	if [ $$status -eq 124 ]; then echo "model $*: FAILED, ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: FAILED, see $(BUILD)/$*.log"; exit 1; fi; \
	if ! grep -q "No error found" $(BUILD)/$*.log; then echo "model $*: FAILED, no clean result"; exit 1; fi; \
	echo "model $*: passed"

$(addprefix expect-,$(FAILING)): expect-%: $(BUILD)/%
	$(timed_run)
	@status=$$(cat $(BUILD)/$*.status); \
	if [ $$status -eq 124 ]; then echo "model $*: FAILED, ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -eq 0 ]; then echo "model $*: FAILED, the expected error was not found"; exit 1; fi; \
	if ! grep -q "$(EXPECT_$*)" $(BUILD)/$*.log; then echo "model $*: FAILED, not the expected error '$(EXPECT_$*)'"; exit 1; fi; \
	sed -n '/error trace/,/End of the error trace/p' $(BUILD)/$*.log | grep '^Rule .* fired\.$$' > $(BUILD)/$*.trace; \
	echo "model $*: found '$(EXPECT_$*)' as expected, $$(wc -l < $(BUILD)/$*.trace) steps in $(BUILD)/$*.trace"

clean:
	rm -rf $(BUILD)
