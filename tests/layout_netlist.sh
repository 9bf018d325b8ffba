#!/usr/bin/env bash
set -euo pipefail
build=$1
netlist=$2

# LAST STAGE
# A stage counts only if its DEF is newer than that of the stage before,
# because a run that stops early leaves the later DEFs of an older run behind.
# It also needs its sum, which the flow writes after the DEF is complete.
def=""
# The final DEF is written by the ECO stage, whose sum is eco.sha256.
for pair in place:place cts:cts route:route final:eco; do
  stage=${pair%:*}
  sum=$build/${pair#*:}.sha256
  if [ -f "$build/$stage.def" ] && [ -f "$sum" ] && [ ! "$sum" -ot "$build/$stage.def" ] \
      && { [ -z "$def" ] || [ "$build/$stage.def" -nt "$def" ]; }; then
    def=$build/$stage.def
  fi
done
if [ -z "$def" ]; then
  echo "no layout DEF in $build"
  exit 1
fi

mkdir -p "$(dirname "$netlist")"
if [ -f "$netlist" ] && [ "$netlist" -nt "$def" ] && [ "$(cat "$netlist.def" 2>/dev/null)" = "$def" ]; then
  echo "netlist of $def kept"
  exit 0
fi

rm -f "$netlist" "$netlist.def"
if ! DEF=$def NETLIST=$netlist openroad -exit -no_splash "$(dirname "$0")/write_netlist.tcl" > "$netlist.log" 2>&1 \
    || [ ! -s "$netlist" ]; then
  tail -n 5 "$netlist.log"
  echo "no netlist written from $def"
  exit 1
fi
echo "$def" > "$netlist.def"
echo "netlist of $def written"
