#!/bin/sh
# ============================================================================
# run_pattern_sim.sh  Scan patterns on the netlist in Poppy
# ============================================================================
#
#   tools/run_pattern_sim.sh [OPTIONS] NETLIST STIL OUT_DIR
#     --ranges N          split the patterns into N runs side by side
#     --first A --last B  pattern range (default all)
#     --chain-only        test_setup and the chain test alone
#     --threads T         threads in all (default 8), 2 a run
#     --shown N           failing compares printed a run (default 10)
#   tools/run_pattern_sim.sh --rows ROWS [--threads T] NETLIST OUT_DIR
#     one compile, one single-threaded run per line of plusargs in ROWS;
#     OUT_DIR/results.txt gets "row PASS|FAIL|NONE result line" a line
#
# The models are those of tools/netlist_models.sh, as in the scan shift
# check.

set -eu
cd "$(dirname "$0")/.."

ranges=1
threads=8
rows=
first=0
last=
chain_only=
shown=10
while [ $# -gt 0 ]; do
  case "$1" in
    --ranges)     ranges=$2; shift 2 ;;
    --threads)    threads=$2; shift 2 ;;
    --rows)       rows=$2; shift 2 ;;
    --first)      first=$2; shift 2 ;;
    --last)       last=$2; shift 2 ;;
    --chain-only) chain_only=1; shift ;;
    --shown)      shown=$2; shift 2 ;;
    -*)           echo "patterns_failed unknown option $1"; exit 1 ;;
    *)            break ;;
  esac
done

if [ -n "$rows" ]; then
  [ $# -eq 2 ] || { echo "patterns_failed usage: --rows ROWS NETLIST OUT_DIR"; exit 1; }
  netlist=$1
  out=$2
  stil=
else
  [ $# -eq 3 ] || { echo "patterns_failed usage: NETLIST STIL OUT_DIR"; exit 1; }
  netlist=$1
  stil=$2
  out=$3
fi

for file in "$netlist" $stil $rows; do
  [ -s "$file" ] || { echo "patterns_failed input missing: $file"; exit 1; }
done
mkdir -p "$out"

# ============================================================================
# Models and file list
# ============================================================================
. tools/netlist_models.sh
netlist_file_list "$out" "$netlist" tb/patterns/pattern_tb.sv

# ============================================================================
# Rows of one compile
# ============================================================================
# A row that hangs is stopped after an hour and gives NONE.
if [ -n "$rows" ]; then
  rm -rf "$out/batch"
  start=$(date +%s)
  poppy batch --plain -f "$out/files.f" -nospecify --timescale 1ns/1ps --top pattern_tb \
    --threads 1 --build-threads 2 -j "$threads" --timeout 3600 \
    --lanes "$rows" --out "$out/batch" > "$out/batch.log" 2>&1 || true
  echo "rows took $(( $(date +%s) - start )) s: $(tail -n 1 "$out/batch.log")"
  : > "$out/results.txt"
  row=0
  while IFS= read -r line; do
    log="$out/batch/rows/$row/stdout"
    status=NONE
    if [ -f "$log" ]; then
      if grep -q '^PATTERNS PASS' "$log"; then
        status=PASS
      elif grep -q '^PATTERNS FAIL [0-9]* mismatches' "$log"; then
        status=FAIL
      fi
    fi
    echo "$row $status $(grep '^PATTERNS' "$log" 2>/dev/null | tail -n 1)" >> "$out/results.txt"
    row=$((row + 1))
  done < "$rows"
  exit 0
fi

# ============================================================================
# Pattern ranges
# ============================================================================
if [ -n "$chain_only" ]; then
  count=0
  ranges=1
else
  count=$(python3 scripts/stil_vectors.py --count "$stil") \
    || { echo "patterns_failed $count"; exit 1; }
  [ "$count" -gt 0 ] || { echo "patterns_failed no scan patterns in $stil"; exit 1; }
  last=${last:-$((count - 1))}
  count=$((last - first + 1))
  [ "$count" -gt 0 ] || { echo "patterns_failed empty range $first to $last"; exit 1; }
  [ "$ranges" -le $((threads / 2)) ] || ranges=$((threads / 2))
  [ "$ranges" -ge 1 ] || ranges=1
  [ "$ranges" -le "$count" ] || ranges=$count
fi

start=$(date +%s)
rm -f "$out"/range_*.failed
index=0
while [ "$index" -lt "$ranges" ]; do
  if [ -n "$chain_only" ]; then
    set -- --chain-only
  else
    from=$((first + count * index / ranges))
    to=$((first + count * (index + 1) / ranges - 1))
    set -- --first "$from" --last "$to"
  fi
  ( python3 scripts/stil_vectors.py "$@" "$stil" "$out/range_$index.vec" > "$out/range_$index.convert" 2>&1 \
      || touch "$out/range_$index.failed" ) &
  index=$((index + 1))
done
wait
index=0
while [ "$index" -lt "$ranges" ]; do
  if [ -e "$out/range_$index.failed" ]; then
    rm -f "$out/range_$index.failed"
    cat "$out/range_$index.convert"
    echo "patterns_failed range $index not converted"
    exit 1
  fi
  index=$((index + 1))
done
echo "converted $ranges range(s) in $(( $(date +%s) - start )) s"

# A run is stopped when it makes fewer than 50 vectors a second.
index=0
while [ "$index" -lt "$ranges" ]; do
  vectors=$(head -n 1 "$out/range_$index.vec" | awk '{ print $2 }')
  ( timeout $((vectors / 50 + 600)) \
      poppy sim -f "$out/files.f" -nospecify --timescale 1ns/1ps --threads 2 --build-threads 2 \
      --top pattern_tb "+vectors=$out/range_$index.vec" "+shown=$shown" > "$out/range_$index.log" 2>&1 || true ) &
  index=$((index + 1))
done
wait
seconds=$(( $(date +%s) - start ))

status=0
index=0
total=0
while [ "$index" -lt "$ranges" ]; do
  log="$out/range_$index.log"
  vectors=$(head -n 1 "$out/range_$index.vec" | awk '{ print $2 }')
  total=$((total + vectors))
  echo "range $index: $(cat "$out/range_$index.convert")"
  if grep -q '^PATTERNS' "$log"; then
    grep -E '^(mismatch|unknown)|capture vector| rule: vector' "$log" | head -n $((shown + 4))
    grep -E '^(patterns_compared|protocol_checked|PATTERNS)' "$log"
  else
    tail -20 "$log"
  fi
  grep -q '^PATTERNS PASS' "$log" || status=1
  index=$((index + 1))
done
echo "patterns simulated: $total vectors in $seconds s on $ranges run(s)"
if [ "$status" -eq 0 ]; then
  echo "PATTERNS PASS all ranges"
else
  echo "PATTERNS FAIL in at least one range"
fi
exit $status
