# ============================================================================
# Makefile  protocol model checks
# ============================================================================

BUILD   := ../build/murphi
MODELS  := link_messages read_pipeline
THREADS := 2
LIMIT   := 300

RUMUR   := rumur
CC      := cc
CFLAGS  := -O2 -mcx16

.PHONY: model check-tools clean $(addprefix run-,$(MODELS))

model: $(addprefix run-,$(MODELS))

check-tools:
	@command -v $(RUMUR) >/dev/null || { echo "rumur not found: install the Debian package with 'apt-get install rumur'"; exit 1; }
	@command -v timeout >/dev/null || { echo "timeout not found (coreutils)"; exit 1; }

$(BUILD):
	mkdir -p $@

# generated verifier
$(BUILD)/%.c: %.m | check-tools $(BUILD)
	$(RUMUR) --threads $(THREADS) --deadlock-detection stuck --output $@ $<

$(BUILD)/%: $(BUILD)/%.c
	$(CC) $(CFLAGS) -o $@ $< -lpthread

# A run past the limit fails: the model must then be cut down.
$(addprefix run-,$(MODELS)): run-%: $(BUILD)/%
	@echo "model $*: checking with $(THREADS) threads, limit $(LIMIT) s"
	@start=$$(date +%s); \
	timeout $(LIMIT) $(BUILD)/$* > $(BUILD)/$*.log 2>&1; status=$$?; \
	end=$$(date +%s); \
	tail -n 12 $(BUILD)/$*.log; \
	echo "model $*: exit $$status after $$((end - start)) s"; \
	if [ $$status -eq 124 ]; then echo "model $*: FAILED, ran past $(LIMIT) s"; exit 1; fi; \
	if [ $$status -ne 0 ]; then echo "model $*: FAILED, see $(BUILD)/$*.log"; exit 1; fi; \
	if ! grep -q "No error found" $(BUILD)/$*.log; then echo "model $*: FAILED, no clean result"; exit 1; fi; \
	echo "model $*: passed"

clean:
	rm -rf $(BUILD)
