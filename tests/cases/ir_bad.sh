#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
checks=${CHECKS_BUILD:-build/checks}
status=0

# BUMPS 150 UM APART
# The grid fed from bumps on a 150 um grid in place of 50 um, with the
# instance powers of the last power check
out=$checks/ir/bad
log=$checks/ir/bad.log
mkdir -p $out
make --no-print-directory ir IR_DIR=$out IR_BUMP_PITCH=150 "$@" 2>&1 | tee $log
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "ir_bad: the check passed a grid fed from bumps 150 um apart"
  status=1
elif ! grep -qE '^ir FAIL: .*(VDD|VSS) (top|sum) [0-9.]+% over' $log; then
  echo "ir_bad: the check failed, but not on the drop"
  status=1
fi

# ONE COPY AT ITS OWN PINS
# Bank copy 2 drawn at its own supply pins, as the solver draws a block
out=$checks/ir/bad_pins
log=$checks/ir/bad_pins.log
mkdir -p $out
IR_AT_PINS='gen_bank[2].u_bank' make --no-print-directory ir IR_DIR=$out "$@" 2>&1 | tee $log
if [ "${PIPESTATUS[0]}" -eq 0 ]; then
  echo "ir_bad: the check passed a bank copy drawn at one node"
  status=1
elif ! grep -qE '^ir FAIL: .*VDD 1 bank copies drawn at a single node by the solver' $log; then
  echo "ir_bad: the check failed, but not on the copy drawn at one node"
  status=1
fi

if [ $status -eq 0 ]; then
  echo "ir_bad: the check failed as it must"
fi
exit $status
