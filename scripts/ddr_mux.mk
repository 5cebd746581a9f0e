# ==============================================================================
# ddr_mux.mk  Proof and netlist check of the DDR output muxes
# ==============================================================================

DDR_MUX_DIR   := $(BUILD)/ddr_mux
DDR_MUX_CASES := tests/cases/ddr_mux_bad
DDR_MUX_SYNTH ?= $(NETLIST)
DDR_MUX_FINAL ?= $(PNR_DIR)/7_eco.v

.PHONY: ddr-mux-proof ddr-mux-proof-selftest check-ddr-mux check-ddr-mux-selftest

# ==============================================================================
# Data pins on the RTL
# ==============================================================================

ddr-mux-proof:
	python3 scripts/ddr_mux_proof.py --out $(DDR_MUX_DIR)/proof

# The cases are copies of the unit with A0 and A1 of u_ddr_dq_3 swapped and
# with u_ddr_dq_5 renamed.
ddr-mux-proof-selftest:
	python3 $(DDR_MUX_CASES)/make_cases.py $(DDR_MUX_DIR)/cases rtl/onfi_ddr_out.sv
	$(call expect_failure,ddr-mux-proof-swapped,python3 scripts/ddr_mux_proof.py \
	  --unit $(DDR_MUX_DIR)/cases/onfi_ddr_out_swapped.sv --out $(DDR_MUX_DIR)/proof_swapped,$(DDR_MUX_CASES)/proof_swapped_faults)
	$(call expect_failure,ddr-mux-proof-renamed,python3 scripts/ddr_mux_proof.py \
	  --unit $(DDR_MUX_DIR)/cases/onfi_ddr_out_renamed.sv --out $(DDR_MUX_DIR)/proof_renamed,$(DDR_MUX_CASES)/proof_renamed_faults)

# ==============================================================================
# Instances and nets in the netlists
# ==============================================================================

check-ddr-mux:
	python3 scripts/check_ddr_mux.py $(DDR_MUX_SYNTH) $(DDR_MUX_FINAL)

# The same two faults in a copy of each netlist, judged one netlist at a time
check-ddr-mux-selftest:
	python3 $(DDR_MUX_CASES)/make_cases.py $(DDR_MUX_DIR)/cases $(DDR_MUX_SYNTH) $(DDR_MUX_FINAL)
	$(call expect_failure,check-ddr-mux-synth-swapped,python3 scripts/check_ddr_mux.py \
	  $(DDR_MUX_DIR)/cases/$(basename $(notdir $(DDR_MUX_SYNTH)))_swapped.v,$(DDR_MUX_CASES)/netlist_swapped_faults)
	$(call expect_failure,check-ddr-mux-synth-renamed,python3 scripts/check_ddr_mux.py \
	  $(DDR_MUX_DIR)/cases/$(basename $(notdir $(DDR_MUX_SYNTH)))_renamed.v,$(DDR_MUX_CASES)/netlist_renamed_faults)
	$(call expect_failure,check-ddr-mux-final-swapped,python3 scripts/check_ddr_mux.py \
	  $(DDR_MUX_DIR)/cases/$(basename $(notdir $(DDR_MUX_FINAL)))_swapped.v,$(DDR_MUX_CASES)/netlist_swapped_faults)
	$(call expect_failure,check-ddr-mux-final-renamed,python3 scripts/check_ddr_mux.py \
	  $(DDR_MUX_DIR)/cases/$(basename $(notdir $(DDR_MUX_FINAL)))_renamed.v,$(DDR_MUX_CASES)/netlist_renamed_faults)
