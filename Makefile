# ==============================================================================
# Makefile  Build of the NFE-1 chip from RTL to layout
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := ci-flow

THREADS      ?= 4
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
PNR_DIR      := $(BUILD)/pnr
STAMP_DIR    := $(PNR_DIR)/stamps
NETLIST      ?= $(SYNTH_DIR)/nfe_chip.v
SDC          ?= constraints/func.sdc
SIGNOFF_TOML := signoff/nfe_chip.toml

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow

export THREADS PNR_DIR NETLIST SDC PDK_ROOT FLOW_HOME

include $(sort $(wildcard tools/*.mk scripts/*.mk))

.PHONY: FORCE floorplan pdn place congestion ci-flow check-floorplan \
        check-floorplan-case early model cts route gds signoff clean-pnr

# ==============================================================================
# Content stamps
# ==============================================================================

# A stage reruns when the hash of its inputs changes, not their dates. Each
# stamp holds the hash of the stage before it, so a change reruns every stage
# after the one that it touches.
# stamp,NAME,FILES,UPSTREAM
define stamp
	@mkdir -p $(STAMP_DIR) $(PNR_DIR)/logs
	@{ sha256sum $(2); echo "THREADS=$(THREADS)"; cat $(3) /dev/null; } | sha256sum > $(STAMP_DIR)/$(1).sha.new
	@if cmp -s $(STAMP_DIR)/$(1).sha.new $(STAMP_DIR)/$(1).sha; then \
	   rm -f $(STAMP_DIR)/$(1).sha.new; \
	 else \
	   mv $(STAMP_DIR)/$(1).sha.new $(STAMP_DIR)/$(1).sha; \
	 fi
endef

CONSTRAINTS      := $(SDC) $(filter-out $(SDC),$(wildcard constraints/*.sdc constraints/*.tcl))
COMMON_INPUTS    := flow/setup.tcl tools/tools.mk $(CONSTRAINTS)
FLOORPLAN_INPUTS := $(NETLIST) $(COMMON_INPUTS) flow/floorplan.tcl flow/pads.tcl \
                    flow/macros.tcl flow/keepout.tcl flow/scan.tcl
PDN_INPUTS       := $(COMMON_INPUTS) flow/pdn.tcl
PLACE_INPUTS     := $(COMMON_INPUTS) flow/place.tcl flow/scan.tcl

$(STAMP_DIR)/1_floorplan.sha: FORCE $(NETLIST)
	$(call stamp,1_floorplan,$(FLOORPLAN_INPUTS),)

$(STAMP_DIR)/2_pdn.sha: FORCE $(STAMP_DIR)/1_floorplan.sha
	$(call stamp,2_pdn,$(PDN_INPUTS),$(STAMP_DIR)/1_floorplan.sha)

$(STAMP_DIR)/3_place.sha: FORCE $(STAMP_DIR)/2_pdn.sha
	$(call stamp,3_place,$(PLACE_INPUTS),$(STAMP_DIR)/2_pdn.sha)

$(STAMP_DIR)/3_place_picture.sha: FORCE $(STAMP_DIR)/3_place.sha
	$(call stamp,3_place_picture,flow/picture.tcl tools/tools.mk,$(STAMP_DIR)/3_place.sha)

$(STAMP_DIR)/3_place_congestion.sha: FORCE $(STAMP_DIR)/3_place.sha
	$(call stamp,3_place_congestion,$(COMMON_INPUTS) flow/congestion.tcl,$(STAMP_DIR)/3_place.sha)

# ==============================================================================
# Layout stages
# ==============================================================================

$(PNR_DIR)/1_floorplan.odb: $(STAMP_DIR)/1_floorplan.sha
	$(call pnr_stage,1_floorplan,flow/floorplan.tcl)

$(PNR_DIR)/2_pdn.odb: $(STAMP_DIR)/2_pdn.sha | $(PNR_DIR)/1_floorplan.odb
	$(call pnr_stage,2_pdn,flow/pdn.tcl)

$(PNR_DIR)/3_place.odb: $(STAMP_DIR)/3_place.sha | $(PNR_DIR)/2_pdn.odb
	$(call pnr_stage,3_place,flow/place.tcl)

$(PNR_DIR)/3_place.png: $(STAMP_DIR)/3_place_picture.sha | $(PNR_DIR)/3_place.odb
	LAYOUT_DEF=$(PNR_DIR)/3_place.def LAYOUT_PNG=$@ $(call image_run,flow/picture.tcl,3_place_picture)

# Global route of the placed design, to judge congestion before the tree
$(PNR_DIR)/3_place_congestion.rpt: $(STAMP_DIR)/3_place_congestion.sha | $(PNR_DIR)/3_place.odb
	$(call pnr_stage,3_place_congestion,flow/congestion.tcl)

floorplan: $(PNR_DIR)/1_floorplan.odb
pdn: $(PNR_DIR)/2_pdn.odb
place: $(PNR_DIR)/3_place.odb $(PNR_DIR)/3_place.png
congestion: $(PNR_DIR)/3_place_congestion.rpt

# ==============================================================================
# Checks
# ==============================================================================

ci-flow: place check-floorplan

check-floorplan: $(PNR_DIR)/3_place.odb
	CHECK_DEF=$(PNR_DIR)/3_place.def CHECK_SETTINGS=$(PNR_DIR)/3_place.settings \
	  $(call check_run,scripts/check_floorplan.tcl)

# The case holds a macro turned R90, a pad on the wrong side, a cell in the
# keep-out, a flop on no chain and signals up to TopMetal1. Each line of
# expected_faults is a pattern that the check's report must contain.
CASE_DIR := tests/cases/floorplan_bad
check-floorplan-case:
	@mkdir -p $(PNR_DIR)/logs
	@if CHECK_DEF=$(CASE_DIR)/placed.def CHECK_SETTINGS=$(CASE_DIR)/placed.settings \
	     $(call check_run,scripts/check_floorplan.tcl) > $(PNR_DIR)/logs/check_floorplan_case.out 2>&1; then \
	   echo "check-floorplan-case: the check passed a faulty floorplan"; exit 1; \
	 fi
	@while read -r fault; do \
	   grep -qE "$$fault" $(PNR_DIR)/logs/check_floorplan_case.out \
	     || { echo "check-floorplan-case: not reported: $$fault"; exit 1; }; \
	 done < $(CASE_DIR)/expected_faults
	@echo "check-floorplan-case: the check reported every fault of the case"

early: $(PNR_DIR)/3_place.odb
	signoff run $(SIGNOFF_TOML) --early $(PNR_DIR)/3_place.def

model:
	$(MAKE) -C murphi model

# ==============================================================================
# Later stages
# ==============================================================================

cts route gds signoff:
	@echo "$@: this stage is not part of the flow yet"
	@exit 1

clean-pnr:
	rm -rf $(PNR_DIR)
