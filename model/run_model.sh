#!/bin/sh
set -eu
if [ $# -lt 3 ]; then
  echo "usage: $0 MODEL NAME pass|fail [CONSTANT=VALUE | safety-only]..." >&2
  exit 2
fi
model=$1
name=$2
expect=$3
shift 3
dir=build/model
mkdir -p "$dir"

# CONSTANT OVERRIDES
cp "$model" "$dir/$name.m"
for setting in "$@"; do
  if [ "$setting" = safety-only ]; then
    sed -i '/^liveness/,$d' "$dir/$name.m"
    continue
  fi
  constant=${setting%%=*}
  value=${setting#*=}
  grep -q "^  $constant : " "$dir/$name.m" || { echo "$model has no constant $constant" >&2; exit 2; }
  sed -i "s/^  $constant : .*;/  $constant : $value;/" "$dir/$name.m"
done

# BUILD
rumur --quiet --deadlock-detection off --threads "${MODEL_THREADS:-0}" --output "$dir/$name.c" "$dir/$name.m"
cc -O2 -mcx16 -o "$dir/$name" "$dir/$name.c" -lpthread

# CHECK
status=0
start=$(date +%s)
timeout "${MODEL_TIME_LIMIT:-300}" "$dir/$name" > "$dir/$name.log" 2>&1 || status=$?
seconds=$(( $(date +%s) - start ))
states=$(grep -o '[0-9]* states, [0-9]* rules fired' "$dir/$name.log" || echo "no state count")
found=$(grep -A2 'error trace for\|violated' "$dir/$name.log" | sed -n 's/^\t//p' | head -n 1 || true)

if [ "$status" -eq 124 ]; then
  echo "$name: FAIL, stopped after ${seconds} s with the search unfinished"
  exit 1
fi
if [ "$expect" = pass ]; then
  if [ "$status" -eq 0 ] && grep -q 'No error found' "$dir/$name.log"; then
    echo "$name: pass, $states, ${seconds} s"
    exit 0
  fi
  echo "$name: FAIL, $found ($dir/$name.log)"
  exit 1
fi
if [ "$status" -ne 0 ] && grep -q 'error(s) found' "$dir/$name.log"; then
  echo "$name: counterexample as expected, $found, $states, ${seconds} s"
  exit 0
fi
echo "$name: FAIL, no counterexample found ($dir/$name.log)"
exit 1
