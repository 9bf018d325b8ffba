#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/power/bad
log=build/checks/power/bad.log

# The dump is matched one level too high, under the testbench instead of the
# engine, so no cell pin finds its signal. The good layout already misses the
# quarter-load target, so the case also requires the reason.
mkdir -p $out
make --no-print-directory power POWER_DIR=$out POWER_SCOPE=power_harness/tb "$@" 2>&1 | tee $log
status=${PIPESTATUS[0]}
if [ "$status" -eq 0 ]; then
  echo "power_bad: the check passed activity that reached no pin"
  exit 1
fi
if ! grep -qE '^power FAIL: .*(no pin took its activity|without activity from the dump)' $log; then
  echo "power_bad: the check failed, but not on the missing activity"
  exit 1
fi
echo "power_bad: the check failed as it must"
