# ==============================================================================
# tools.mk  Place-and-route and layout picture command lines
# ==============================================================================

# ------------------------------------------------------------------------------
# Place and route
# ------------------------------------------------------------------------------

# A stage script runs in one batch session: pnr_stage,NAME,SCRIPT.
PNR_TOOL := laypnr
pnr_stage = $(PNR_TOOL) -threads $(THREADS) -no_splash -exit \
              -log $(PNR_DIR)/logs/$(1).log $(2) > $(PNR_DIR)/logs/$(1).out 2>&1 \
            || { tail -30 $(PNR_DIR)/logs/$(1).out; exit 1; }

# ------------------------------------------------------------------------------
# Pictures
# ------------------------------------------------------------------------------

# The router's database format is not readable by the picture tool, so
# pictures are drawn from the DEF.
IMAGE_TOOL := openroad
image_run = QT_QPA_PLATFORM=offscreen $(IMAGE_TOOL) -threads $(THREADS) -no_splash -exit $(1) \
              > $(PNR_DIR)/logs/$(2).out 2>&1 \
            || { tail -30 $(PNR_DIR)/logs/$(2).out; exit 1; }

# ------------------------------------------------------------------------------
# Floorplan check
# ------------------------------------------------------------------------------

check_run = $(IMAGE_TOOL) -no_splash -exit $(1)
