# ==============================================================================
# checks_sim.mk  Simulator command lines of the project's own checks
# ==============================================================================

# scan_sim,NETLIST,SCAN_REPORT,OUT_DIR
scan_sim = tools/run_scan_sim.sh $(1) $(2) $(3)

# reset_x_sim,PLUSARGS,OUT_DIR
reset_x_sim = tools/run_reset_x_sim.sh $(2) $(1)

# bist_sim,NETLIST,OUT_DIR
bist_sim = tools/run_bist_sim.sh $(1) $(2)
