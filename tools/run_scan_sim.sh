#!/bin/sh
# ============================================================================
# run_scan_sim.sh  Scan shift of the netlist in the Poppy simulator
# ============================================================================
#
#   tools/run_scan_sim.sh NETLIST SCAN_REPORT OUT_DIR
#
# The cell models are written from the typical Liberty by Yosys, because the
# kit's own models have zero-delay flops that race the clock tree in an
# event-driven simulator and lose bits. The clock gate, which Liberty does not
# describe, and the bond pad come from tb/scan/.

set -eu
cd "$(dirname "$0")/.."

netlist=$1
report=$2
out=$3
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

for file in "$netlist" "$report"; do
  [ -s "$file" ] || { echo "scan_chains_failed input missing: $file"; exit 1; }
done
mkdir -p "$out"

yosys -q -p "read_liberty -ignore_miss_func -ignore_miss_dir \
  $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib; write_verilog -noattr $out/cells.v"

cat > "$out/files.f" <<LIST
$kit/sg13g2_io/verilog/sg13g2_io.v
$out/cells.v
tb/scan/sg13g2_slgcp_1.sv
tb/scan/bondpad_70x70.sv
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v
$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v
$netlist
tb/scan/scan_tb.sv
LIST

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
