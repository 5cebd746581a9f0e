# ==============================================================================
# base.mk  Release 1.0's layout, rebuilt from its own commit
# ==============================================================================

# The metal-only change starts from release 1.0's routed and filled layout.
# Its RTL and scripts are taken from the release commit and built in a folder
# of their own, at the release run's thread count, since runs repeat exactly
# only at a fixed count.
BASE_COMMIT  := 125700ae5cf0095b37afb46f4f16d142a71594f5
BASE_THREADS := 8
BASE_DIR     := $(BUILD)/base
BASE_PNR     := $(BASE_DIR)/build/pnr

# Release 1.0's routed DEF, and its GDS without the date stamps that every
# write sets (scripts/gds_checksum.py), as sign-off run 9 made them
BASE_DEF_SHA := 17b046fa7a68ba7c83b866e29426d52d06dd4bb75fc1f619f57ac1f30e4bf5b8
BASE_GDS_SHA := 1c34b39f03ba8252252f2aa4c89f6ecc4670829495a5c6aa50f0a6830aee932d

.PHONY: base base-check

$(BASE_DIR)/commit:
	rm -rf $(BASE_DIR)
	mkdir -p $(BASE_DIR)
	git archive $(BASE_COMMIT) | tar -x -C $(BASE_DIR)
	echo $(BASE_COMMIT) > $@

# The release's make runs as if started in its own checkout
$(BASE_PNR)/7_eco.gds: $(BASE_DIR)/commit
	cd $(BASE_DIR) && env -u MAKEFLAGS -u MFLAGS -u MAKELEVEL -u NETLIST -u PNR_DIR \
	  -u SDC -u SHIFT_SDC -u THREADS $(MAKE) gds THREADS=$(BASE_THREADS) > build.log 2>&1 \
	  || { tail -30 $(abspath $(BASE_DIR))/build.log; exit 1; }
	$(MAKE) base-check

# A start that differs from release 1.0 stops the change
base-check:
	sha256sum $(BASE_PNR)/7_eco.def | tee $(BASE_DIR)/checksums.txt | grep -q '^$(BASE_DEF_SHA) ' \
	  || { echo "base: $(BASE_PNR)/7_eco.def is not release 1.0's"; exit 1; }
	python3 scripts/gds_checksum.py $(BASE_PNR)/7_eco.gds --expect $(BASE_GDS_SHA) | tee -a $(BASE_DIR)/checksums.txt
	sha256sum $(BASE_PNR)/7_eco.gds >> $(BASE_DIR)/checksums.txt

base: $(BASE_PNR)/7_eco.gds
