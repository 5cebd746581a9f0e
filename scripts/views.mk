# ==============================================================================
# views.mk  Hand-off views, run record and netlist BIST
# ==============================================================================

# The stage whose .odb, .def, .gds and .v are handed off, and the sign-off
# run of that layout
VIEWS_DIR     ?= $(BUILD)/views
VIEWS_STAGE   ?= $(PNR_DIR)/7_eco
VIEWS_SIGNOFF ?= $(BUILD)/signoff/nfe_chip
VIEWS_PATTERNS ?= $(BUILD)/patterns
VIEWS_CORNERS := slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C
VIEWS_MODES   := func shift capture bist
PYTHON        ?= python3

.PHONY: views views-check views-check-selftest ir-density-record \
        check-bist-netlist check-bist-netlist-selftest

# ==============================================================================
# Views
# ==============================================================================

# Every view comes from the one routed database and its DEF, GDS and sign-off
# run. The folder is emptied first, so a failed step leaves no old view in it.
views:
	rm -rf $(VIEWS_DIR)
	mkdir -p $(VIEWS_DIR) $(PNR_DIR)/logs
	cp $(VIEWS_STAGE).gds $(VIEWS_DIR)/nfe_chip.gds
	cp $(VIEWS_PATTERNS)/nfe_chip.stil $(VIEWS_DIR)/nfe_chip.stil
	VIEW_DB=$(VIEWS_STAGE).odb VIEW_LEF=$(VIEWS_DIR)/nfe_chip.lef \
	  VIEW_NETLIST=$(VIEWS_DIR)/nfe_chip.v VIEW_PG_NETLIST=$(VIEWS_DIR)/nfe_chip.pg.v \
	  VIEW_PINS=$(VIEWS_DIR)/nfe_chip_pins.csv \
	  $(call pnr_stage,views_abstract,scripts/views_abstract.tcl)
	# constraints of each mode as sign-off reads them, board model included
	for mode in $(VIEWS_MODES); do \
	  VIEW_DB=$(VIEWS_STAGE).odb VIEW_CORNER=slow_1p08V_125C VIEW_SDC=constraints/$$mode.sdc \
	    VIEW_SDC_OUT=$(VIEWS_DIR)/nfe_chip_$$mode.sdc \
	    $(call pnr_stage,views_sdc_$$mode,scripts/views_timing.tcl); \
	done
	# Timing models in the functional mode on the sign-off run's parasitics.
	# That run extracts once with the kit's nominal rules and scales the
	# capacitance for each corner, and its SPEF files are handed off as they
	# are, so that the views time as sign-off did.
	for corner in $(VIEWS_CORNERS); do \
	  VIEW_DB=$(VIEWS_STAGE).odb VIEW_CORNER=$$corner VIEW_SDC=constraints/func.sdc VIEW_BOARD_DRIVERS=0 \
	    VIEW_SPEF=$(VIEWS_SIGNOFF)/parasitics/$$corner.spef VIEW_LIBERTY=$(VIEWS_DIR)/nfe_chip_$$corner.lib \
	    $(call pnr_stage,views_liberty_$$corner,scripts/views_timing.tcl); \
	  cp $(VIEWS_SIGNOFF)/parasitics/$$corner.spef $(VIEWS_DIR)/nfe_chip_$$corner.spef; \
	done
	$(MAKE) --no-print-directory views-check

VIEWS_CHECK = $(PYTHON) scripts/check_views.py --views $(1) --layout $(VIEWS_STAGE) \
                --signoff $(VIEWS_SIGNOFF) --config $(SIGNOFF_TOML) --patterns $(VIEWS_PATTERNS)/report.txt

views-check:
	$(call VIEWS_CHECK,$(VIEWS_DIR)) | tee $(VIEWS_DIR)/check.txt

# The case drops one pin from the LEF, gives the fast corner the slow
# corner's Liberty and cuts the pattern file short. The other views are
# links to the real ones.
VIEWS_CASE := tests/cases/views_bad
VIEWS_BAD  := $(BUILD)/checks/views_bad

views-check-selftest:
	rm -rf $(VIEWS_BAD)
	mkdir -p $(VIEWS_BAD)
	cp -s $(abspath $(VIEWS_DIR))/* $(VIEWS_BAD)/
	rm $(VIEWS_BAD)/nfe_chip.lef $(VIEWS_BAD)/nfe_chip_fast_1p32V_m40C.lib $(VIEWS_BAD)/nfe_chip.stil
	head -c 4096 $(VIEWS_DIR)/nfe_chip.stil > $(VIEWS_BAD)/nfe_chip.stil
	awk -f $(VIEWS_CASE)/drop_pin.awk $(VIEWS_DIR)/nfe_chip.lef > $(VIEWS_BAD)/nfe_chip.lef
	cp $(VIEWS_DIR)/nfe_chip_slow_1p08V_125C.lib $(VIEWS_BAD)/nfe_chip_fast_1p32V_m40C.lib
	$(call expect_failure,views-check,$(call VIEWS_CHECK,$(VIEWS_BAD)),$(VIEWS_CASE)/expected_faults)

# ==============================================================================
# IR drop and density record
# ==============================================================================

# The record and its drop map are written into runs/ beside the other
# records. IR_RECORD_RUN says in words which run it is.
IR_RECORD      ?= runs/handoff_01_ir_density.rst
IR_RECORD_NAME ?= $(shell basename $(IR_RECORD) | cut -d_ -f1-2)
IR_RECORD_RUN  ?=
KIT_DRC_RULES  := $(PDK_ROOT)/ihp-sg13g2/libs.tech/klayout/python/sg13g2_pycell_lib/sg13g2_tech_mod.json

ir-density-record:
	$(KLAYOUT_PYTHON) scripts/ir_density_record.py --signoff $(VIEWS_SIGNOFF) --gds $(VIEWS_STAGE).gds \
	  --kit-rules $(KIT_DRC_RULES) --record $(IR_RECORD) --map $(IR_RECORD:.rst=.png) \
	  --name $(IR_RECORD_NAME) --run "$(IR_RECORD_RUN)" --threads $(THREADS)

# ==============================================================================
# BIST on the routed netlist
# ==============================================================================

BIST_NETLIST ?= $(VIEWS_STAGE).v
BIST_DIR     := $(BUILD)/checks/bist_netlist
BIST_BAD     := $(BUILD)/checks/bist_bad

check-bist-netlist:
	$(call bist_sim,$(BIST_NETLIST),$(BIST_DIR))

# The case ties the bist_fail pad low, so the fault run must miss its fault.
check-bist-netlist-selftest:
	mkdir -p $(BIST_BAD)
	awk -f tests/cases/bist_bad/stick_fail_low.awk $(BIST_NETLIST) > $(BIST_BAD)/netlist.v
	$(call expect_failure,check-bist-netlist,$(call bist_sim,$(BIST_BAD)/netlist.v,$(BIST_BAD)),tests/cases/bist_bad/expected_faults)
