#!/bin/sh
# ============================================================================
# run_workload_power_sim.sh  Workload activity of a netlist in Poppy
# ============================================================================
#
#   tools/run_workload_power_sim.sh NETLIST OUT_DIR [START_NS END_NS]
#
# The first run learns the peak window from the bench's figures, unless the
# window is given. The second run writes OUT_DIR/workload.saif over the
# window and ends at its close.

set -eu
cd "$(dirname "$0")/.."

netlist=$1
out=$2
start_ns=${3:-}
end_ns=${4:-}

[ -s "$netlist" ] || { echo "workload_power_failed input missing: $netlist"; exit 1; }
mkdir -p "$out"

# File list
# The bench's SRAM models replace the kit's, as in sign-off, because the
# bench reaches into them.
. tools/netlist_models.sh
netlist_file_list "$out" "$netlist" tb/power/workload_window.sv
grep -v sg13g2_sram "$out/files.f" > "$out/files.tmp"
{
  echo "+incdir+tb"
  cat "$out/files.tmp"
  python3 -c 'import json; print("\n".join(json.load(open("design.json"))["bench"]["files"]))'
} > "$out/files.f"
rm -f "$out/files.tmp"

threads=${THREADS:-4}
simulate() {
  poppy sim -f "$out/files.f" -nospecify --timescale 1ns/1ps --threads "$threads" --build-threads "$threads" \
    --top nfe_tb --top workload_window +test=workload "$@"
}

# Window run
if [ -z "$start_ns" ] || [ -z "$end_ns" ]; then
  simulate > "$out/window.log" 2>&1 || true
  if [ "$(tail -n 1 "$out/window.log")" != "BENCH PASS" ]; then
    tail -20 "$out/window.log"
    echo "workload_power_failed the workload run did not end with BENCH PASS"
    exit 1
  fi
  start_ns=$(awk '$1 == "FIGURE" && $2 == "peak_start_ns" { print $3 }' "$out/window.log")
  end_ns=$(awk '$1 == "FIGURE" && $2 == "peak_end_ns" { print $3 }' "$out/window.log")
  grep '^FIGURE' "$out/window.log"
fi
[ -n "$start_ns" ] && [ -n "$end_ns" ] || { echo "workload_power_failed no peak window"; exit 1; }
echo "$start_ns $end_ns" > "$out/window.txt"

# Activity run
# The simulator counts activity from a time in picoseconds and stops
# counting at the end of the run, which the window module sets.
rm -f "$out/workload.saif" "$out/escaped.saif"
simulate --activity "$out/escaped.saif" --activity-scope nfe_tb.dut \
  --activity-from "${start_ns}000" +window_end_ns="$end_ns" > "$out/activity.log" 2>&1 || true
grep -E '^(FIGURE peak|WORKLOAD)' "$out/activity.log" || tail -20 "$out/activity.log"
if ! grep -q '^WORKLOAD window end' "$out/activity.log" || [ ! -s "$out/escaped.saif" ]; then
  echo "workload_power_failed no activity over the window"
  exit 1
fi

# A given window, or a run that drifts from the first, counts the wrong span.
if ! grep -qx "FIGURE peak_start_ns $start_ns" "$out/activity.log"; then
  echo "workload_power_failed the peak window does not start at $start_ns ns in the activity run"
  exit 1
fi

# The simulator escapes the dots and brackets of the netlist's flat names,
# which the power tool then fails to match for a third of the pins.
sed 's/\\//g' "$out/escaped.saif" > "$out/workload.saif"
rm -f "$out/escaped.saif"
