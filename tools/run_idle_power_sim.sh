#!/bin/sh
# ============================================================================
# run_idle_power_sim.sh  Idle activity of a netlist in Poppy
# ============================================================================
#
#   tools/run_idle_power_sim.sh NETLIST OUT_DIR [PLUSARGS...]
#
# The models are those of tools/netlist_models.sh. The run writes
# OUT_DIR/idle.vcd over the window after reset.

set -eu
cd "$(dirname "$0")/.."

netlist=$1
out=$2
shift 2

[ -s "$netlist" ] || { echo "idle_power_failed input missing: $netlist"; exit 1; }
mkdir -p "$out"

. tools/netlist_models.sh
netlist_file_list "$out" "$netlist" tb/power/idle_power_tb.sv

poppy sim -f "$out/files.f" -nospecify --timescale 1ns/1ps --threads 4 --build-threads 4 \
  --top idle_power_tb +vcd="$out/idle.vcd" "$@" > "$out/idle.log" 2>&1 || true
grep -E '^IDLE' "$out/idle.log" || tail -20 "$out/idle.log"
grep -qx "IDLE DONE" "$out/idle.log" && [ -s "$out/idle.vcd" ]
