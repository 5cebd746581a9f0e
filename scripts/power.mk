# ==============================================================================
# power.mk  Idle and workload power of a layout
# ==============================================================================

# The layout and parasitics that a sign-off run judged. Point BUILD or these
# at another release's run to repeat the analysis there. POWER_LAYOUT may be
# an OpenROAD database or a DEF.
POWER_SIGNOFF   ?= $(BUILD)/signoff/nfe_chip
POWER_NETLIST   ?= $(POWER_SIGNOFF)/layout/final.v
POWER_LAYOUT    ?= $(POWER_SIGNOFF)/layout/final.odb
POWER_SPEF      ?= $(POWER_SIGNOFF)/parasitics/typ_1p20V_25C.spef
POWER_WORKLOAD  ?= $(POWER_SIGNOFF)/power/instances.tsv
POWER_DIR       ?= $(BUILD)/power
POWER_TOOL      ?= openroad
POWER_PYTHON    ?= python3

.PHONY: idle-power clock-gating power-breakdown power-breakdown-selftest workload-power

# ==============================================================================
# Idle power
# ==============================================================================

# Every clock runs and no port sees traffic after reset. The simulation dumps
# the window after reset, and the power analysis reads that dump.
idle-power: clock-gating
	$(call idle_power_sim,$(POWER_NETLIST),$(POWER_DIR)/idle_sim)
	POWER_LAYOUT=$(POWER_LAYOUT) POWER_SPEF=$(POWER_SPEF) POWER_OUT=$(POWER_DIR)/idle \
	  POWER_VCD=$(POWER_DIR)/idle_sim/idle.vcd POWER_SCOPE=idle_power_tb/dut \
	  $(POWER_TOOL) -threads $(THREADS) -no_splash -exit scripts/power.tcl \
	  > $(POWER_DIR)/idle_power.log 2>&1 || { tail -30 $(POWER_DIR)/idle_power.log; exit 1; }
	cat $(POWER_DIR)/idle/summary.txt
	$(POWER_PYTHON) scripts/power_breakdown.py $(POWER_DIR)/idle/instances.tsv \
	  --gated $(POWER_DIR)/clock_gating.txt | tee $(POWER_DIR)/idle/breakdown.txt

clock-gating:
	@mkdir -p $(POWER_DIR)
	GATING_LAYOUT=$(POWER_LAYOUT) GATING_OUT=$(POWER_DIR)/clock_gating.txt \
	  $(POWER_TOOL) -no_splash -exit scripts/clock_gating_report.tcl \
	  | tee $(POWER_DIR)/clock_gating.log

# ==============================================================================
# Breakdown of the workload run
# ==============================================================================

power-breakdown: clock-gating
	$(POWER_PYTHON) scripts/power_breakdown.py $(POWER_WORKLOAD) \
	  --gated $(POWER_DIR)/clock_gating.txt | tee $(POWER_DIR)/workload_breakdown.txt

# One case has a row with an unreadable power value, the other lacks the
# leakage column. Each must stop the breakdown with its reason.
power-breakdown-selftest:
	$(call expect_failure,power-breakdown-row,$(POWER_PYTHON) scripts/power_breakdown.py \
	  tests/cases/power_breakdown_bad/instances.tsv,tests/cases/power_breakdown_bad/expected_faults)
	$(call expect_failure,power-breakdown-column,$(POWER_PYTHON) scripts/power_breakdown.py \
	  tests/cases/power_breakdown_no_column/instances.tsv,tests/cases/power_breakdown_no_column/expected_faults)

# ==============================================================================
# Workload power of a layout stage
# ==============================================================================

# The bench's workload run on a netlist of the layout, counted over the peak
# window only. The defaults are the sign-off run's layout, netlist and SPEF.
# Another WORKLOAD_LAYOUT gets a netlist written from it and estimated wires
# (WORKLOAD_PARASITICS is placement or global_routing), unless WORKLOAD_NETLIST
# and WORKLOAD_SPEF are given. WORKLOAD_WINDOW, the peak window's start and
# end in ns, skips the run that learns it.
# The router's stage databases are not readable by the power tool, so a stage
# is given as the DEF that the flow writes beside its database.
WORKLOAD_LAYOUT      ?= $(POWER_LAYOUT)
WORKLOAD_NETLIST     ?= $(if $(filter $(POWER_LAYOUT),$(WORKLOAD_LAYOUT)),$(POWER_NETLIST))
WORKLOAD_SPEF        ?= $(if $(filter $(POWER_LAYOUT),$(WORKLOAD_LAYOUT)),$(POWER_SPEF))
WORKLOAD_PARASITICS  ?= placement
WORKLOAD_WINDOW      ?=
WORKLOAD_DIR         ?= $(POWER_DIR)/workload
workload_netlist     := $(or $(WORKLOAD_NETLIST),$(WORKLOAD_DIR)/netlist.v)

$(WORKLOAD_DIR)/netlist.v: $(WORKLOAD_LAYOUT) scripts/layout_netlist.tcl
	@mkdir -p $(WORKLOAD_DIR)
	NETLIST_LAYOUT=$(WORKLOAD_LAYOUT) NETLIST_OUT=$@ \
	  $(POWER_TOOL) -threads $(THREADS) -no_splash -exit scripts/layout_netlist.tcl \
	  > $(WORKLOAD_DIR)/netlist.log 2>&1 || { tail -30 $(WORKLOAD_DIR)/netlist.log; exit 1; }

$(WORKLOAD_DIR)/sim/workload.saif: $(workload_netlist) tb/power/workload_window.sv $(wildcard tb/*.sv tb/*.svh)
	$(call workload_power_sim,$(workload_netlist),$(WORKLOAD_DIR)/sim,$(WORKLOAD_WINDOW))

workload-power: $(WORKLOAD_DIR)/sim/workload.saif
	POWER_LAYOUT=$(WORKLOAD_LAYOUT) POWER_SPEF=$(WORKLOAD_SPEF) POWER_PARASITICS=$(WORKLOAD_PARASITICS) \
	  POWER_SIMULATED_CLOCKS=1 POWER_OUT=$(WORKLOAD_DIR) POWER_SAIF=$< POWER_SCOPE=nfe_tb/dut \
	  $(POWER_TOOL) -threads $(THREADS) -no_splash -exit scripts/power.tcl \
	  > $(WORKLOAD_DIR)/power.log 2>&1 || { tail -30 $(WORKLOAD_DIR)/power.log; exit 1; }
	GATING_LAYOUT=$(WORKLOAD_LAYOUT) GATING_OUT=$(WORKLOAD_DIR)/clock_gating.txt \
	  $(POWER_TOOL) -no_splash -exit scripts/clock_gating_report.tcl > $(WORKLOAD_DIR)/clock_gating.log
	cat $(WORKLOAD_DIR)/summary.txt
	$(POWER_PYTHON) scripts/power_breakdown.py $(WORKLOAD_DIR)/instances.tsv \
	  --gated $(WORKLOAD_DIR)/clock_gating.txt > $(WORKLOAD_DIR)/breakdown.txt
