#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
name=idle-enables
if [ "${1:-}" = --netlist ]; then
  name=idle-enables-netlist
  shift
fi
out=$1
shift
mkdir -p "$out/logs"

# FILE LIST
# The RTL given replaces the testbench's own RTL files. Layout netlists and
# their cell models also replace the bench's cells, and their flops and macro
# words start from random values, the same in both runs.
build_options=()
run_options=()
skip='^rtl/'
if [ $name = idle-enables-netlist ]; then
  build_options=(-DNETLIST --x-initial unique --x-assign unique)
  run_options=(+verilator+seed+1 +verilator+rand+reset+2)
  skip='^(rtl|tb/cells)/'
fi
for file in "$@"; do
  if [ ! -s "$file" ]; then
    echo "$name FAIL: $file is missing"
    exit 1
  fi
done
{
  printf '%s\n' "$@"
  grep -v -E "$skip" tb/bench.f
  echo tests/macro_enables_tb.sv
} > "$out/files.f"

# BUILD
if ! ${VERILATE:-verilator} --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    "${build_options[@]}" --top-module macro_enables_tb -Mdir "$out/obj" -o macro_enables_tb -j 4 \
    -f "$out/files.f" > "$out/build.log" 2>&1; then
  grep -m 10 '%Error' "$out/build.log"
  echo "$name FAIL: the testbench did not build, see $out/build.log"
  exit 1
fi

# RUNS
failed=0
for run in "idle 2000" "workload 0"; do
  set -- $run
  log=$out/logs/$1.log
  timeout 600 "$out/obj/macro_enables_tb" +test="$1" +idle_min="$2" +period_ns=0.909 "${run_options[@]}" > "$log" 2>&1
  status=$?
  if ! grep -qx 'BENCH PASS' "$log"; then
    echo "$1: the testbench run did not pass, see $log"
    failed=1
  fi
  if [ "$1" = workload ]; then
    sed -n '/^macro enable duty/,/^\(PASS\|FAIL\)/p' "$log" | grep -v '^\(PASS\|FAIL\)'
  fi
  verdict=$(tests/verdict.sh "$name $1" $status "$log") || failed=1
  echo "$verdict" | tail -n 1
  if [[ $verdict == *FAIL* ]]; then
    grep -E '^  .* enabled in [0-9]+ idle cycles' "$log"
  fi
done

if [ $failed -ne 0 ]; then
  echo "$name FAIL"
  exit 1
fi
echo "$name PASS: no macro enable in an idle cycle"
