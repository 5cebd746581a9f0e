#!/bin/sh
# ============================================================================
# run_scan_sim.sh  Scan shift of the netlist in the Poppy simulator
# ============================================================================
#
#   tools/run_scan_sim.sh NETLIST SCAN_REPORT OUT_DIR
#
# The models are those of tools/netlist_models.sh.

set -eu
cd "$(dirname "$0")/.."

netlist=$1
report=$2
out=$3

for file in "$netlist" "$report"; do
  [ -s "$file" ] || { echo "scan_chains_failed input missing: $file"; exit 1; }
done
mkdir -p "$out"

. tools/netlist_models.sh
netlist_file_list "$out" "$netlist" tb/scan/scan_tb.sv

# chain lengths from the scan report
chains=$(awk '$1 == "chain" && $5 == "flops" && $7 == "falling" { n++ } END { print n + 0 }' "$report")
if [ "$chains" -ne 8 ]; then
  echo "scan_chains_failed report unreadable: $chains of 8 chains in $report"
  exit 1
fi
args=$(awk '$1 == "chain" { printf "+chain%d_flops=%d +chain%d_falling=%d ", $2, $6, $2, $8 }' "$report")

# shellcheck disable=SC2086
poppy sim -f "$out/files.f" -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
  --top scan_tb $args > "$out/scan.log" 2>&1 || true
grep -E '^(chain|scan_chains_failed|SCAN)' "$out/scan.log" || tail -20 "$out/scan.log"
[ "$(tail -n 1 "$out/scan.log")" = "SCAN PASS" ] || grep -qx "SCAN PASS" "$out/scan.log"
