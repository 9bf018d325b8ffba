#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
def=$2
bank_def=$3
instances=$4
duty=$5
pitch=${IR_BUMP_PITCH:-50}

rm -rf "$out"
mkdir -p "$out/bank"

# INPUTS
# Instance powers come from the power check's full-load run on these two
# layouts, and macro enable duty from the idle-enables check's workload run.
for file in "$def" "$bank_def" "$instances" "$duty"; do
  if [ ! -s "$file" ]; then
    echo "ir FAIL: $file is missing"
    exit 1
  fi
done
for file in rtl/*.sv; do
  if [ "$file" -nt "$duty" ]; then
    echo "ir FAIL: $file is newer than $duty, run the idle-enables check first"
    exit 1
  fi
done
layouts=$(for file in "$def" "$bank_def"; do sed '/^#/d' "$file" | sha256sum | cut -c1-64; done)
if [ "$layouts" != "$(cat "$(dirname "$instances")/layout.sha256" 2>/dev/null)" ]; then
  echo "ir FAIL: $instances is not of the layouts in $def and $bank_def, run the power check first"
  exit 1
fi
if ! grep -qE '^unannotated +0$' "$(dirname "$instances")/workload.annotation.txt" 2>/dev/null; then
  echo "ir FAIL: the instance powers in $instances do not all come from the dump"
  exit 1
fi
read -r -a at_pins <<< "${IR_AT_PINS:-}"
if ! python3 tests/ir_drop.py inputs --def "$def" --bank-def "$bank_def" --bank-lef "$BANK_LEF" --lef $LEF_FILES \
    --instances "$instances" --duty "$duty" --at-pins "${at_pins[@]}" --scale 1.25 --supply 0.7 --pitch "$pitch" \
    --vss-offset 25 --bump-size 10 --out "$out" > "$out/inputs.log" 2>&1; then
  tail -n 5 "$out/inputs.log"
  echo "ir FAIL: no sources or instance powers, see $out/inputs.log"
  exit 1
fi
cat "$out/inputs.log"

# ANALYSIS
# The bank's supply wires and cells are read out of its layout first, to be
# laid into each copy in the top's solve. The top and the eight bank copies
# are then solved side by side.
start=$(date +%s)
if ! IR_DEF="$bank_def" IR_GRID="$out/bank/grid.txt" LEF_FILES="$LEF_FILES" \
    timeout 600 "${OPENROAD_EXE:-openroad}" -threads 1 -exit tests/ir_grid.tcl > "$out/bank/grid.log" 2>&1 \
    || ! grep -q '^IR GRID DONE' "$out/bank/grid.log"; then
  grep -m 5 -E 'ERROR|Error' "$out/bank/grid.log"
  echo "ir FAIL: the bank's grid was not read, see $out/bank/grid.log"
  exit 1
fi
bank_runs=$(ls "$out"/bank/copy*.powers.csv | sed -E 's|.*/(copy[0-9]+)\.powers\.csv|\1:&|')
stitch=()
top_lefs="$LEF_FILES $BANK_LEF"
if [ -s "$out/top.copies.csv" ]; then
  stitch=(IR_COPIES="$out/top.copies.csv" IR_BANK_GRID="$out/bank/grid.txt" IR_PROBES="$out/top.probes.csv")
  top_lefs="$top_lefs $out/probes.lef"
fi
env IR_DEF="$def" IR_RUNS="top:$out/top.powers.csv" IR_SUPPLY=0.7 IR_OUT="$out" "${stitch[@]}" LEF_FILES="$top_lefs" \
  timeout 2400 "${OPENROAD_EXE:-openroad}" -threads 2 -exit tests/ir_drop.tcl > "$out/ir.log" 2>&1 &
top_pid=$!
IR_DEF="$bank_def" IR_RUNS="$bank_runs" IR_SUPPLY=0.7 IR_OUT="$out/bank" \
  timeout 1200 "${OPENROAD_EXE:-openroad}" -threads 2 -exit tests/ir_drop.tcl > "$out/bank/ir.log" 2>&1
bank_status=$?
wait $top_pid
top_status=$?
echo "analyzed in $(( $(date +%s) - start )) s"
for pair in "$top_status:$out/ir.log" "$bank_status:$out/bank/ir.log"; do
  if [ "${pair%%:*}" -ne 0 ] || ! grep -q '^IR DONE' "${pair#*:}"; then
    grep -m 5 -E 'ERROR|Error' "${pair#*:}"
    echo "ir FAIL: the analysis did not finish (exit ${pair%%:*}), see ${pair#*:}"
    exit 1
  fi
done

# MAPS AND VERDICT
timeout 900 python3 tests/ir_drop.py maps --def "$def" --bank-def "$bank_def" --lef $SRAM_LEFS \
  --log "$out/ir.log" --bank-log "$out/bank/ir.log" --supply 0.7 --scale 1.25 --limit 3 --level-limit 1.2 \
  --out "$out" > "$out/maps.log" 2>&1
status=$?
grep -v -E '^(PASS|FAIL)' "$out/maps.log"
tests/verdict.sh ir $status "$out/maps.log"
