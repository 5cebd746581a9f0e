#!/bin/sh
# ============================================================================
# run_bench_random.sh  Reset runs of the chip from random start states
# ============================================================================
#
#   tools/run_bench_random.sh          seeds 1, 2 and 3
#   tools/run_bench_random.sh 7 8      other seeds
#
# The chip runs in two states from a random start (every flip-flop, latch and
# memory of nfe_chip drawn from the seed) and the simulator checks each result
# against a four-state run. Verilator alone cannot randomize only the chip.

set -eu
cd "$(dirname "$0")/.."

out=build/bench/poppy_random
mkdir -p "$out"
. tools/bench_files.sh
bench_file_list > "$out/files.f"

seeds=${*:-1 2 3}
failed=0
for seed in $seeds; do
  log="$out/resets_seed$seed.log"
  poppy sim -f "$out/files.f" --timescale 1ns/1ps --top nfe_tb \
    --two-state=random:"$seed" --two-state-module nfe_chip \
    +test=resets > "$log" 2>&1 || true
  last=$(tail -n 1 "$log")
  if [ "$last" = "BENCH PASS" ]; then
    printf 'resets seed %-4s pass\n' "$seed"
  else
    printf 'resets seed %-4s FAIL  %s\n' "$seed" "$last"
    failed=1
  fi
done
exit $failed
