#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/.."
out=$1
def=$2
instances=$3
duty=$4
pitch=${IR_BUMP_PITCH:-50}

rm -rf "$out"
mkdir -p "$out"

# INPUTS
# Instance powers come from the power check's full-load run, and macro enable
# duty from the idle-enables check's workload run.
for file in "$def" "$instances" "$duty"; do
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
if [ "$(sed '/^#/d' "$def" | sha256sum | cut -c1-64)" != "$(cat "$(dirname "$instances")/layout.sha256" 2>/dev/null)" ]; then
  echo "ir FAIL: $instances is not of the layout in $def, run the power check first"
  exit 1
fi
if ! grep -qE '^unannotated +0$' "$(dirname "$instances")/workload.annotation.txt" 2>/dev/null; then
  echo "ir FAIL: the instance powers in $instances do not all come from the dump"
  exit 1
fi
if ! python3 tests/ir_drop.py inputs --def "$def" --instances "$instances" --duty "$duty" \
    --scale 1.25 --supply 0.7 --pitch "$pitch" --vss-offset 25 --bump-size 10 --out "$out" > "$out/inputs.log" 2>&1; then
  tail -n 5 "$out/inputs.log"
  echo "ir FAIL: no sources or instance powers, see $out/inputs.log"
  exit 1
fi
cat "$out/inputs.log"

# ANALYSIS
start=$(date +%s)
IR_DEF="$def" IR_POWERS="$out/powers.csv" IR_SUPPLY=0.7 IR_OUT="$out" \
  timeout 1200 "${OPENROAD_EXE:-openroad}" -exit tests/ir_drop.tcl > "$out/ir.log" 2>&1
status=$?
echo "analyzed in $(( $(date +%s) - start )) s"
if [ $status -ne 0 ]; then
  grep -m 5 -E 'ERROR|Error' "$out/ir.log"
  echo "ir FAIL: the analysis did not finish (exit $status), see $out/ir.log"
  exit 1
fi

# MAPS AND VERDICT
timeout 600 python3 tests/ir_drop.py maps --def "$def" --lef $SRAM_LEFS --log "$out/ir.log" \
  --supply 0.7 --limit 3 --out "$out" > "$out/maps.log" 2>&1
status=$?
grep -v -E '^(PASS|FAIL)' "$out/maps.log"
tests/verdict.sh ir $status "$out/maps.log"
