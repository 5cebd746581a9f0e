# ==============================================================================
# synth.mk  Synthesis and equivalence targets
# ==============================================================================

SYNTH_DIR       ?= build/synth
EQUIV_DIR       ?= build/equiv
THREADS         ?= 4
INJ_COMPARATORS ?= 15

SYNTH_TOOL := gatesyn
EQUIV_RUN  := tclsh tools/equiv/run.tcl

.PHONY: synth equiv FORCE

# ------------------------------------------------------------------------------
# Synthesis
# ------------------------------------------------------------------------------

# The parameter file changes only with the value, so that a new value and
# nothing else rebuilds the netlist.
$(SYNTH_DIR)/parameters: FORCE
	@mkdir -p $(SYNTH_DIR)
	@echo "INJ_COMPARATORS=$(INJ_COMPARATORS)" | cmp -s - $@ \
	  || echo "INJ_COMPARATORS=$(INJ_COMPARATORS)" > $@

# The netlist is rebuilt when the content of its inputs changes, not their
# dates, so a fresh checkout does not synthesize again over a current netlist.
SYNTH_INPUTS := $(SYNTH_DIR)/parameters $(wildcard rtl/*.sv) $(wildcard constraints/*) tools/synth.tcl

$(SYNTH_DIR)/inputs.sha: FORCE $(SYNTH_DIR)/parameters
	@sha256sum $(SYNTH_INPUTS) | sha256sum > $@.new
	@if cmp -s $@.new $@; then rm -f $@.new; else mv $@.new $@; fi

$(SYNTH_DIR)/nfe_chip.v: $(SYNTH_DIR)/inputs.sha
	$(SYNTH_TOOL) tools/synth.tcl $(SYNTH_DIR) $(INJ_COMPARATORS) $(THREADS) > $(SYNTH_DIR)/synth.log 2>&1 \
	  || { tail -30 $(SYNTH_DIR)/synth.log; exit 1; }
	@grep -h "FLOW-040\|PROOF-001" $(SYNTH_DIR)/synth.log

synth: $(SYNTH_DIR)/nfe_chip.v

# ------------------------------------------------------------------------------
# Equivalence
# ------------------------------------------------------------------------------

# The last netlist of the layout flow, scan stitched; set EQUIV_NETLIST to
# $(SYNTH_DIR)/nfe_chip.v to check synthesis alone.
EQUIV_NETLIST  ?= build/pnr/3_place.v
EQUIV_BUDGET_S ?= 3600

equiv: $(EQUIV_NETLIST)
	$(EQUIV_RUN) $(EQUIV_NETLIST) $(EQUIV_DIR) $(THREADS) $(EQUIV_BUDGET_S)
