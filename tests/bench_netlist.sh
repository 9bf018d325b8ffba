#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
cells=$2
shift 2
netlists=("$@")
jobs=${BENCH_JOBS:-4}
limit=${BENCH_TIMEOUT:-1800}
runs=${TB_RUNS:-tb/runs.txt}
mkdir -p "$out/logs"

# INPUTS
for file in "${netlists[@]}" "$cells" "$runs"; do
  if [ ! -s "$file" ]; then
    echo "bench-netlist FAIL: $file is missing"
    exit 1
  fi
done

# BUILD
# The netlists take the place of the RTL and of the bench's own cell models.
{
  echo rtl/windlass_pkg.sv
  grep -v -E '^(rtl|tb/cells)/' tb/bench.f
  printf '%s\n' "${netlists[@]}" "$cells"
} > "$out/files.f"
rm -rf "$out/obj"
start=$(date +%s)
if ! ${VERILATE:-verilator} --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    --x-initial unique --x-assign unique --top-module windlass_tb -Mdir "$out/obj" -o windlass_tb \
    -j "$jobs" -f "$out/files.f" > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  echo "bench-netlist FAIL: the netlist did not build, see $out/build.log"
  exit 1
fi
echo "built in $(( $(date +%s) - start )) s"

# RUNS
# The bench's BIST run expects no fail flag. One more run has a stuck bit in
# every macro type, at a bank index that its traffic does not reach and a log
# word that only a replay reads, and must read all 28 flags set (BIST_FAIL
# 0fffffff), so that every macro is seen to be tested.
lines=()
while read -r plusargs; do
  [ -n "$plusargs" ] && lines+=("$plusargs")
done < "$runs"
lines+=("+test=bist +stuck_fakeram7_256x256=250:1 +stuck_fakeram7_256x32=250:1 +stuck_fakeram7_256x34=250:1 +stuck_fakeram_256x128=5:1")

# Flops and macro words start from random values, the same for every run.
rm -f "$out"/logs/*
names=()
declare -A starts
count=0
for plusargs in "${lines[@]}"; do
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do
    wait -n
  done
  name=$(echo "$plusargs" | sed 's/^+//; s/ +/,/g')
  names+=("$name")
  starts[$name]=$(date +%s)
  # shellcheck disable=SC2086
  ( timeout "$limit" "$out/obj/windlass_tb" $plusargs +period_ns=0.909 +verilator+seed+1 +verilator+rand+reset+2 \
      > "$out/logs/$name.log" 2>&1
    echo $? > "$out/logs/$name.status"
    date +%s > "$out/logs/$name.end" ) &
  count=$((count + 1))
done
wait

# VERDICT
# A run passes on the bench's own last line, as in make bench.
passed=0
failed=0
for name in "${names[@]}"; do
  log=$out/logs/$name.log
  status=$(cat "$out/logs/$name.status" 2>/dev/null || echo 1)
  seconds=$(( $(cat "$out/logs/$name.end" 2>/dev/null || date +%s) - ${starts[$name]} ))
  last=$(grep -v '^- ' "$log" | tail -n 1)
  cycles=$(grep -E '^cycles: ' "$log" | tail -n 1 | cut -d' ' -f2)
  verdict=FAIL
  reason=""
  if [ "$status" -eq 124 ]; then
    reason="timed out after $limit s"
  elif [ "$status" -eq 0 ] && [ "$last" = "BENCH PASS" ] && ! grep -qE 'BENCH FAIL|%Error|\$error' "$log"; then
    verdict=PASS
  elif ! grep -q 'BENCH FAIL' "$log"; then
    reason="no verdict (exit $status)"
  fi
  printf '%-4s %6s cycles %5d s  %s\n' $verdict "${cycles:-?}" "$seconds" "$name"
  grep -E '^bist: BIST_FAIL' "$log" | sed 's/^/    /'
  if [ $verdict = PASS ]; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    [ -n "$reason" ] && echo "    $reason"
    grep -m 3 -E '^ERROR|%Error' "$log" | sed 's/^/    /'
  fi
done

if [ $failed -ne 0 ] || [ $passed -eq 0 ]; then
  echo "bench-netlist FAIL: $failed of $count runs failed"
  exit 1
fi
echo "bench-netlist PASS: $passed runs"
