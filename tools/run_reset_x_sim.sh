#!/bin/sh
# ============================================================================
# run_reset_x_sim.sh  Four-state reset check of the RTL in Poppy
# ============================================================================
#
#   tools/run_reset_x_sim.sh OUT_DIR [PLUSARGS...]

set -eu
cd "$(dirname "$0")/.."

out=$1
shift
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"
mkdir -p "$out"

{
  echo "-DFUNCTIONAL"
  echo "$kit/sg13g2_io/verilog/sg13g2_io.v"
  echo "$kit/sg13g2_stdcell/verilog/sg13g2_udp.v"
  echo "-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_512x64_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_256x32_c2_bm_bist.v"
  echo "$kit/sg13g2_sram/verilog/RM_IHPSG13_1P_core_behavioral_bm_bist.v"
  echo rtl/nfe_pkg.sv
  ls rtl/*.sv | grep -v '^rtl/nfe_pkg.sv$'
  echo tb/reset_x/reset_x_tb.sv
} > "$out/files.f"

poppy sim -f "$out/files.f" --timescale 1ns/1ps --threads 2 --build-threads 2 \
  --top reset_x_tb "$@" > "$out/reset_x.log" 2>&1 || true
grep -E '(known|KNOWN|reset_x_outputs|RESET X)' "$out/reset_x.log" || tail -20 "$out/reset_x.log"
grep -qx "RESET X PASS" "$out/reset_x.log"
