# ==============================================================================
# Makefile  Build of the NFE-1 chip from RTL to layout
# ==============================================================================

SHELL        := /bin/bash
.SHELLFLAGS  := -o pipefail -c
.DEFAULT_GOAL := ci-flow

THREADS      ?= 8
BUILD        := build
SYNTH_DIR    := $(BUILD)/synth
PNR_DIR      := $(BUILD)/pnr
STAMP_DIR    := $(PNR_DIR)/stamps
NETLIST      ?= $(SYNTH_DIR)/nfe_chip.v
SDC          ?= constraints/func.sdc
SHIFT_SDC    ?= constraints/shift.sdc
SIGNOFF_TOML := signoff/nfe_chip.toml
SIGNOFF_FLAGS ?=

PDK_ROOT     ?= /opt/pdk
FLOW_HOME    ?= /opt/orfs/flow

export THREADS PNR_DIR NETLIST SDC SHIFT_SDC PDK_ROOT FLOW_HOME

include $(sort $(wildcard tools/*.mk scripts/*.mk))

.PHONY: FORCE floorplan pdn place congestion ci-flow check-floorplan \
        check-floorplan-case early model cts route final eco gds signoff clean-pnr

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
COMMON_INPUTS    := flow/setup.tcl flow/routing_layers.tcl tools/tools.mk $(CONSTRAINTS)
FLOORPLAN_INPUTS := $(NETLIST) $(COMMON_INPUTS) flow/floorplan.tcl flow/pads.tcl \
                    flow/macros.tcl flow/keepout.tcl flow/regions.tcl flow/scan.tcl
PDN_INPUTS       := $(COMMON_INPUTS) flow/pdn.tcl
PLACE_INPUTS     := $(COMMON_INPUTS) flow/place.tcl flow/scan.tcl
CTS_INPUTS       := $(COMMON_INPUTS) flow/cts.tcl flow/spares.tcl flow/hold_shift.tcl
ROUTE_INPUTS     := $(COMMON_INPUTS) flow/route.tcl flow/spares.tcl
FINAL_INPUTS     := $(COMMON_INPUTS) flow/final.tcl flow/gds.py flow/fill.py
ECO_INPUTS       := $(COMMON_INPUTS) flow/eco.tcl flow/eco_shift.tcl flow/eco_steps.tcl \
                    flow/scan.tcl flow/def_junctions.py

$(STAMP_DIR)/1_floorplan.sha: FORCE $(NETLIST)
	$(call stamp,1_floorplan,$(FLOORPLAN_INPUTS),)

$(STAMP_DIR)/2_pdn.sha: FORCE $(STAMP_DIR)/1_floorplan.sha
	$(call stamp,2_pdn,$(PDN_INPUTS),$(STAMP_DIR)/1_floorplan.sha)

$(STAMP_DIR)/3_place.sha: FORCE $(STAMP_DIR)/2_pdn.sha
	$(call stamp,3_place,$(PLACE_INPUTS),$(STAMP_DIR)/2_pdn.sha)

$(STAMP_DIR)/4_cts.sha: FORCE $(STAMP_DIR)/3_place.sha
	$(call stamp,4_cts,$(CTS_INPUTS),$(STAMP_DIR)/3_place.sha)

$(STAMP_DIR)/5_route.sha: FORCE $(STAMP_DIR)/4_cts.sha
	$(call stamp,5_route,$(ROUTE_INPUTS),$(STAMP_DIR)/4_cts.sha)

$(STAMP_DIR)/6_final.sha: FORCE $(STAMP_DIR)/5_route.sha
	$(call stamp,6_final,$(FINAL_INPUTS),$(STAMP_DIR)/5_route.sha)

$(STAMP_DIR)/7_eco.sha: FORCE $(STAMP_DIR)/6_final.sha
	$(call stamp,7_eco,$(ECO_INPUTS),$(STAMP_DIR)/6_final.sha)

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

$(PNR_DIR)/4_cts.odb: $(STAMP_DIR)/4_cts.sha | $(PNR_DIR)/3_place.odb
	$(call pnr_stage,4_1_cts,flow/cts.tcl)
	$(call pnr_stage,4_2_hold_shift,flow/hold_shift.tcl)

$(PNR_DIR)/5_route.odb: $(STAMP_DIR)/5_route.sha | $(PNR_DIR)/4_cts.odb
	$(call pnr_stage,5_route,flow/route.tcl)

$(PNR_DIR)/3_place.png: $(STAMP_DIR)/3_place_picture.sha | $(PNR_DIR)/3_place.odb
	LAYOUT_DEF=$(PNR_DIR)/3_place.def LAYOUT_REGIONS=$(PNR_DIR)/3_place_regions.txt LAYOUT_PNG=$@ \
	  $(call image_run,flow/picture.tcl,3_place_picture)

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

cts: $(PNR_DIR)/4_cts.odb
route: $(PNR_DIR)/5_route.odb
final: $(PNR_DIR)/6_final.odb $(PNR_DIR)/6_final.png
eco: $(PNR_DIR)/7_eco.odb
gds: $(PNR_DIR)/7_eco.gds

# The sign-off command first, then the project's own checks, which read its
# parasitics and report, and the hand-off views of the layout it judged. The
# pattern checks run beside the sign-off command from the routed netlist.
signoff: gds
	mkdir -p $(BUILD)/checks
	$(MAKE) pattern-checks > $(BUILD)/checks/pattern_checks.log 2>&1 & patterns=$$!; \
	signoff run $(SIGNOFF_TOML) $(SIGNOFF_FLAGS) || status=$$?; \
	$(MAKE) -k checks || status=1; \
	wait $$patterns || { tail -20 $(BUILD)/checks/pattern_checks.log; status=1; }; \
	$(MAKE) views || status=1; \
	exit $${status:-0}

# ==============================================================================
# Final views and GDS
# ==============================================================================

KIT_REF        := $(PDK_ROOT)/ihp-sg13g2/libs.ref
KIT_KLAYOUT    := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout
PLATFORM_DIR   := $(FLOW_HOME)/platforms/ihp-sg13g2
KLAYOUT        ?= klayout
KLAYOUT_PYTHON ?= $(PYTHON_EXE)

LAYOUT_LEFS := $(PLATFORM_DIR)/lef/sg13g2_tech.lef \
               $(PLATFORM_DIR)/lef/sg13g2_stdcell.lef \
               $(PLATFORM_DIR)/lef/sg13g2_io.lef \
               $(PLATFORM_DIR)/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef \
               $(KIT_REF)/sg13g2_sram/lef/RM_IHPSG13_1P_256x32_c2_bm_bist.lef \
               $(PLATFORM_DIR)/lef/bondpad_70x70.lef
CELL_GDS    := $(KIT_REF)/sg13g2_stdcell/gds/sg13g2_stdcell.gds \
               $(KIT_REF)/sg13g2_io/gds/sg13g2_io.gds \
               $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds \
               $(KIT_REF)/sg13g2_sram/gds/RM_IHPSG13_1P_256x32_c2_bm_bist.gds \
               $(PLATFORM_DIR)/gds/bondpad_70x70.gds
KIT_SCRIPTS := $(KIT_KLAYOUT)/tech/scripts
KIT_ENV     := PDK=ihp-sg13g2 KLAYOUT_PATH=$(KIT_KLAYOUT)

$(PNR_DIR)/6_final.odb: $(STAMP_DIR)/6_final.sha | $(PNR_DIR)/5_route.odb
	$(call pnr_stage,6_final,flow/final.tcl)

$(PNR_DIR)/6_final.png: $(PNR_DIR)/6_final.odb
	LAYOUT_DEF=$(PNR_DIR)/6_final.def LAYOUT_PNG=$@ $(call image_run,flow/picture.tcl,6_final_picture)

# join_junctions,DIR,STAGE: the DEF gets its crowded junctions joined
define join_junctions
	python3 flow/def_junctions.py $(1)/$(2).def $(1)/$(2)_joined.def \
	  --tech-lef $(PLATFORM_DIR)/lef/sg13g2_tech.lef > $(1)/logs/$(2)_joined.out
	mv $(1)/$(2)_joined.def $(1)/$(2).def
endef

# The last sign-off misses are mended on the routed database, the functional
# ones first and shift hold last. The DEF, which the GDS and sign-off read,
# gets its crowded junctions joined.
$(PNR_DIR)/7_eco.odb: $(STAMP_DIR)/7_eco.sha | $(PNR_DIR)/6_final.odb
	$(call pnr_stage,7_1_eco,flow/eco.tcl)
	$(call pnr_stage,7_2_eco_shift,flow/eco_shift.tcl)
	$(call join_junctions,$(PNR_DIR),7_eco)

# Cell layouts are merged into the routed DEF, then the kit's seal ring and
# metal fill are added, and the project's Activ and GatPoly fill last. Every
# step writes a file of its own, so a failed step leaves no final GDS.
define make_gds
	LAYOUT_DEF=$(1)/$(2).def LAYOUT_GDS=$(1)/$(2)_1_merged.gds \
	  LAYER_MAP=$(PLATFORM_DIR)/sg13g2.map LAYOUT_LEFS="$(LAYOUT_LEFS)" CELL_GDS="$(CELL_GDS)" \
	  $(KLAYOUT_PYTHON) flow/gds.py > $(1)/logs/$(2)_1_merged.out 2>&1 \
	  || { tail -20 $(1)/logs/$(2)_1_merged.out; exit 1; }
	die=$$(awk '/^DIEAREA/ {print $$7 / 1000}' $(1)/$(2).def); \
	$(KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/sealring.py \
	  -rd width=$$die -rd height=$$die \
	  -rd input=$(1)/$(2)_1_merged.gds -rd output=$(abspath $(1))/$(2)_2_sealed.gds \
	  > $(1)/logs/$(2)_2_sealed.out 2>&1
	cd $(1) && $(KIT_ENV) $(KLAYOUT) -n sg13g2 -zz -r $(KIT_SCRIPTS)/filler.py \
	  -rd output_file=$(2)_3_metal_fill.gds -rd no_activ -rd no_topmetal $(2)_2_sealed.gds \
	  > logs/$(2)_3_metal_fill.out 2>&1
	FILL_INPUT=$(1)/$(2)_3_metal_fill.gds FILL_OUTPUT=$(1)/$(2)_4_filled.gds \
	  LAYOUT_DEF=$(1)/$(2).def \
	  $(KLAYOUT_PYTHON) flow/fill.py > $(1)/logs/$(2)_4_fill.out 2>&1 \
	  || { tail -20 $(1)/logs/$(2)_4_fill.out; exit 1; }
	mv $(1)/$(2)_4_filled.gds $(1)/$(2).gds
endef

$(PNR_DIR)/%.gds: $(PNR_DIR)/%.odb
	$(call make_gds,$(PNR_DIR),$*)

clean-pnr:
	rm -rf $(PNR_DIR)
