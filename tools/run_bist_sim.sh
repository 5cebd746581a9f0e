#!/bin/sh
# ============================================================================
# run_bist_sim.sh  BIST runs of the bench on a netlist in Poppy
# ============================================================================
#
#   tools/run_bist_sim.sh NETLIST OUT_DIR

set -eu
cd "$(dirname "$0")/.."

netlist=$1
out=$2
kit="$PDK_ROOT/ihp-sg13g2/libs.ref"

[ -s "$netlist" ] || { echo "bist_netlist_failed input missing: $netlist"; exit 1; }
mkdir -p "$out"

cat > "$out/files.f" <<LIST
-DFUNCTIONAL
+incdir+tb
$kit/sg13g2_stdcell/verilog/sg13g2_udp.v
-v $kit/sg13g2_stdcell/verilog/sg13g2_stdcell.v
tb/scan/bondpad_70x70.sv
tb/bist_netlist/io_ring.sv
tb/pad_models.sv
tb/sram_fault_models.sv
$netlist
model/nfe_model.sv
tb/spi_master.sv
tb/onfi_controller.sv
tb/fpga_link.sv
tb/exception_checks.sv
tb/nfe_tb.sv
tb/bist_netlist/bist_clocks.sv
LIST

# run name and its plusargs, as in design.json
runs="
bist_pass|+test=bist_pass
bist_fault|+test=bist_fault +sram_fault=u_spare1
"

# both runs at once, two threads each
printf '%s\n' "$runs" | {
  while IFS='|' read -r name plusargs; do
    [ -n "$name" ] || continue
    # shellcheck disable=SC2086
    ( poppy sim -f "$out/files.f" -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
        --top nfe_tb --top bist_clocks $plusargs > "$out/$name.log" 2>&1 || true ) &
  done
  wait
}

status=0
for name in bist_pass bist_fault; do
  log="$out/$name.log"
  grep -E '^(NOTE .*(SRAM fault|BIST done)|FIGURE|ERROR|BENCH)' "$log" || tail -20 "$log"
  if ! grep -qx "BENCH PASS" "$log" || grep -q "^BENCH FAIL" "$log"; then
    echo "bist_netlist_failed $name did not end with BENCH PASS"
    status=1
  fi
  if ! grep -q '^FIGURE bist_core_clocks [0-9]' "$log"; then
    echo "bist_netlist_failed $name gave no BIST time"
    status=1
  fi
done

# the fault run must plant its fault in the spare SRAM and see bist_fail
if ! grep -q 'SRAM fault planted in .*u_spare1' "$out/bist_fault.log" \
   || ! grep -q 'BIST done after .* bist_fail 1' "$out/bist_fault.log"; then
  echo "bist_netlist_failed bist_fault did not report the planted fault"
  status=1
fi
exit $status
