#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
netlist=$2
cells=$3
mkdir -p "$out"

flops=$(grep -cE '^\s*SDF[HL]x\w+_ASAP7_75t_(L|R|SL)\s' "$netlist")
if [ "$flops" -eq 0 ]; then
  echo "scan-shift FAIL: no scan flops in $netlist"
  exit 1
fi

# BUILD
# The model is built again only when the netlist or the bench changes.
binary=$out/obj/scan_shift_tb
if [ ! -x "$binary" ] || [ "$netlist" -nt "$binary" ] || [ tests/scan_shift_tb.sv -nt "$binary" ]; then
  rm -rf "$out/obj"
  start=$(date +%s)
  if ! ${VERILATE:-verilator} --binary --timing --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
      --x-initial unique --x-assign unique --top-module scan_shift_tb -Mdir "$out/obj" -o scan_shift_tb -j 0 \
      "$netlist" "$cells" tb/models/*.sv tests/scan_shift_tb.sv > "$out/build.log" 2>&1; then
    grep -m 10 '%Error' "$out/build.log"
    echo "scan-shift FAIL: the netlist did not build, see $out/build.log"
    exit 1
  fi
  echo "built in $(( $(date +%s) - start )) s"
fi

# SHIFT
timeout 1800 "$binary" +flops="$flops" +verilator+rand+reset+2 > "$out/sim.log" 2>&1
status=$?
grep -E '^chain' "$out/sim.log" | grep -vE 'chain [0-9]+: [0-9]+ flops$'
tests/verdict.sh scan-shift $status "$out/sim.log"
