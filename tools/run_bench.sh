#!/bin/sh
# ============================================================================
# run_bench.sh  Testbench runs in the Poppy simulator
# ============================================================================
#
#   tools/run_bench.sh                 every run
#   tools/run_bench.sh basic spi       the named runs
#
# Logs go to build/bench/poppy/. The script fails when a run does not end
# with BENCH PASS or the simulator exits with an error.

set -eu
cd "$(dirname "$0")/.."

out=build/bench/poppy
mkdir -p "$out"
. tools/bench_files.sh
bench_file_list > "$out/files.f"
rm -f "$out/failed"

# run name and its plusargs, as in design.json
runs="
workload|+test=workload
basic|+test=basic
cache|+test=cache
link_errors|+test=link_errors
resets|+test=resets
crossings|+test=crossings
inject|+test=inject
program|+test=program
spi|+test=spi
repairs|+test=repairs
bist_pass|+test=bist_pass
bist_fault|+test=bist_fault +sram_fault=u_spare1
"

printf '%s\n' "$runs" | while IFS='|' read -r name plusargs; do
  [ -n "$name" ] || continue
  if [ $# -gt 0 ]; then
    case " $* " in
      *" $name "*) ;;
      *) continue ;;
    esac
  fi
  log="$out/$name.log"
  start=$(date +%s)
  # The simulator goes on after a failed assertion and exits 1 at the end,
  # so a run passes only with exit code 0 and BENCH PASS as its last line.
  status=0
  # shellcheck disable=SC2086
  poppy sim -f "$out/files.f" --timescale 1ns/1ps --top nfe_tb $plusargs > "$log" 2>&1 || status=$?
  seconds=$(( $(date +%s) - start ))
  last=$(tail -n 1 "$log")
  if [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ]; then
    printf '%-12s pass  %4d s\n' "$name" "$seconds"
  else
    printf '%-12s FAIL  %4d s  %s\n' "$name" "$seconds" "$last"
    echo "$name" >> "$out/failed"
  fi
done
if [ -s "$out/failed" ]; then
  rm -f "$out/failed"
  exit 1
fi
