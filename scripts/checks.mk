# ==============================================================================
# checks.mk  The project's own checks of the layout and netlist
# ==============================================================================

CHECKS_DIR     := $(BUILD)/checks
CASES          := tests/cases
FINAL_DEF      ?= $(PNR_DIR)/7_eco.def
FINAL_GDS      ?= $(PNR_DIR)/7_eco.gds
SCAN_NETLIST   ?= $(PNR_DIR)/7_eco.v
SCAN_REPORT    ?= $(PNR_DIR)/3_place_scan.rpt
SIGNOFF_REPORT ?= $(BUILD)/signoff/nfe_chip/report.json
SPEF_DIR       ?= $(BUILD)/signoff/nfe_chip/parasitics
SPARE_PREFIX   ?= spare_
CHECK_TOOL     ?= openroad
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

.PHONY: checks checks-selftest \
        check-clock-slew check-tm2 check-ir-margin check-spares check-decap \
        check-scan-shift check-reset-x pattern-checks \
        check-clock-slew-selftest check-tm2-selftest check-ir-margin-selftest \
        check-spares-selftest check-decap-selftest check-scan-shift-selftest \
        check-reset-x-selftest

checks: check-clock-slew check-tm2 check-ir-margin check-spares check-decap \
        check-scan-shift check-reset-x check-bist-netlist ddr-mux-proof check-ddr-mux

checks-selftest: check-clock-slew-selftest check-tm2-selftest check-ir-margin-selftest \
                 check-spares-selftest check-decap-selftest check-scan-shift-selftest \
                 check-reset-x-selftest check-bist-netlist-selftest views-check-selftest \
                 ddr-mux-proof-selftest check-ddr-mux-selftest patterns-selftest \
                 check-sequence-selftest check-patterns-selftest check-fault-sample-selftest

# The stuck-at patterns of the routed netlist, the whole file applied to the
# netlist in the simulator, and the sampled faults forced in it. Sign-off
# starts them beside its own run, since they need only the netlist.
pattern-checks:
	$(MAKE) patterns
	$(MAKE) -k check-patterns check-fault-sample

# A selftest passes only when the check fails on its case and prints every
# pattern of the case's expected_faults.
# expect_failure,NAME,COMMAND,PATTERN_FILE
define expect_failure
	@mkdir -p $(CHECKS_DIR)/selftest
	@if $(2) > $(CHECKS_DIR)/selftest/$(1).out 2>&1; then \
	   cat $(CHECKS_DIR)/selftest/$(1).out; \
	   echo "$(1)-selftest: the check passed a faulty case"; exit 1; \
	 fi
	@while read -r fault; do \
	   grep -qE -- "$$fault" $(CHECKS_DIR)/selftest/$(1).out \
	     || { cat $(CHECKS_DIR)/selftest/$(1).out; echo "$(1)-selftest: not reported: $$fault"; exit 1; }; \
	 done < $(3)
	@echo "$(1)-selftest: the check rejected its case as expected"
endef

# ==============================================================================
# Clock-tree slew, skew and insertion delay
# ==============================================================================

check-clock-slew:
	@mkdir -p $(CHECKS_DIR)/clock_slew
	CHECK_DEF=$(FINAL_DEF) SPEF_DIR=$(SPEF_DIR) \
	  $(CHECK_TOOL) -no_splash -exit scripts/check_clock_slew.tcl \
	  | tee $(CHECKS_DIR)/clock_slew/report.txt

# The case limits clock slew to 1 ps in its own SDC, which no tree meets.
check-clock-slew-selftest:
	$(call expect_failure,check-clock-slew,CHECK_DEF=$(FINAL_DEF) SPEF_DIR=$(SPEF_DIR) \
	  CLOCK_MODES="func:$(CASES)/clock_slew_bad/func_tight.sdc" \
	  $(CHECK_TOOL) -no_splash -exit scripts/check_clock_slew.tcl,$(CASES)/clock_slew_bad/expected_faults)

# ==============================================================================
# TopMetal2 spacing
# ==============================================================================

check-tm2:
	$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py $(FINAL_GDS)

check-tm2-selftest:
	@mkdir -p $(CHECKS_DIR)/tm2
	$(KLAYOUT_PYTHON) $(CASES)/tm2_bad/make_case.py $(CHECKS_DIR)/tm2/tm2_bad.gds
	$(call expect_failure,check-tm2,$(KLAYOUT_PYTHON) scripts/check_tm2_spacing.py \
	  $(CHECKS_DIR)/tm2/tm2_bad.gds,$(CASES)/tm2_bad/expected_faults)

# ==============================================================================
# IR drop at 1.25 times the peak workload
# ==============================================================================

check-ir-margin:
	tclsh scripts/check_ir_margin.tcl $(SIGNOFF_REPORT)

check-ir-margin-selftest:
	$(call expect_failure,check-ir-margin,tclsh scripts/check_ir_margin.tcl \
	  $(CASES)/ir_over/report.json,$(CASES)/ir_over/expected_faults)

# ==============================================================================
# Spare cells and decap
# ==============================================================================

check-spares:
	CHECK_DEF=$(FINAL_DEF) SPARE_PREFIX=$(SPARE_PREFIX) \
	  $(CHECK_TOOL) -no_splash -exit scripts/check_spares.tcl

check-spares-selftest:
	$(call expect_failure,check-spares,CHECK_DEF=$(CASES)/spares_bad/placed.def SPARE_PREFIX=spare_ \
	  $(CHECK_TOOL) -no_splash -exit scripts/check_spares.tcl,$(CASES)/spares_bad/expected_faults)

check-decap:
	CHECK_DEF=$(FINAL_DEF) $(CHECK_TOOL) -no_splash -exit scripts/check_decap.tcl

check-decap-selftest:
	$(call expect_failure,check-decap,CHECK_DEF=$(CASES)/decap_bad/placed.def \
	  $(CHECK_TOOL) -no_splash -exit scripts/check_decap.tcl,$(CASES)/decap_bad/expected_faults)

# ==============================================================================
# Scan shift and unknown outputs after reset
# ==============================================================================

check-scan-shift:
	$(call scan_sim,$(SCAN_NETLIST),$(SCAN_REPORT),$(CHECKS_DIR)/scan)

# The case is the real scan report with chain 1 one flop longer than the
# netlist's, so the unload of that chain must come out misaligned.
check-scan-shift-selftest:
	@mkdir -p $(CHECKS_DIR)/scan_bad
	awk -f $(CASES)/scan_bad/lengthen_chain.awk $(SCAN_REPORT) > $(CHECKS_DIR)/scan_bad/scan.rpt
	$(call expect_failure,check-scan-shift,$(call scan_sim,$(SCAN_NETLIST),$(CHECKS_DIR)/scan_bad/scan.rpt,$(CHECKS_DIR)/scan_bad),$(CASES)/scan_bad/expected_faults)

check-reset-x:
	$(call reset_x_sim,,$(CHECKS_DIR)/reset_x)

check-reset-x-selftest:
	$(call expect_failure,check-reset-x,$(call reset_x_sim,$$(cat $(CASES)/reset_x_bad/plusargs),$(CHECKS_DIR)/reset_x_bad),$(CASES)/reset_x_bad/expected_faults)
