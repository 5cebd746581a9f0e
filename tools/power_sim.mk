# ==============================================================================
# power_sim.mk  Simulator command lines of the power runs
# ==============================================================================

# idle_power_sim,NETLIST,OUT_DIR
idle_power_sim = tools/run_idle_power_sim.sh $(1) $(2)

# workload_power_sim,NETLIST,OUT_DIR,WINDOW
workload_power_sim = tools/run_workload_power_sim.sh $(1) $(2) $(3)
