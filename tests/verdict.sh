#!/usr/bin/env bash
name=$1
status=$2
log=$3

last=$(grep -E '^(PASS|FAIL)' "$log" 2>/dev/null | tail -n 1)
if [ "$status" -eq 124 ]; then
  echo "$name FAIL: timed out, see $log"
  exit 1
fi
if [ "$status" -eq 0 ] && [[ $last == PASS* ]]; then
  echo "$name PASS: ${last#PASS: }"
  exit 0
fi
grep -m 5 -iE 'error' "$log"
last=${last#FAIL: }
echo "$name FAIL: ${last:-no verdict} (exit $status), see $log"
exit 1
