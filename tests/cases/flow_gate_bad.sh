#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/flow_gate_bad
build=${1:-build/windlass}
rm -rf $out
mkdir -p $out

# Three faults at once, each of which must stop the gate alone
run_gate() {
  python3 flow/gate.py --drc "$1" --def "$2" --timing "$3" --pending "$4" > $out/$5.log 2>&1
  status=$?
  cat $out/$5.log
  if [ $status -eq 0 ]; then
    echo "flow_gate_bad: the gate passed $5"
    exit 1
  fi
}

# a net that lost its wires
awk '/^NETS /{nets=1} nets && !done && /^    - / && /USE SIGNAL/ {print; skip=1; next}
     skip && /^      (\+ ROUTED|NEW)/ {if ($0 ~ /;$/) {print "      ;"; skip=0; done=1}; next}
     {print}' $build/final.def > $out/unrouted.def
run_gate $build/route_drc.rpt $out/unrouted.def $build/final_timing.txt signoff/pending unrouted

# one router marker
printf 'violation type: Short\n  srcs: net1 net2\n' > $out/route_drc.rpt
run_gate $out/route_drc.rpt $build/final.def $build/final_timing.txt signoff/pending marker

# negative slack with no open item for it
printf 'slow  setup WNS     -12.0 ps  TNS        -40.0 ps  hold WNS       3.0 ps\n' > $out/timing.txt
grep -v '^windlass:slack ' signoff/pending > $out/pending
run_gate $build/route_drc.rpt $build/final.def $out/timing.txt $out/pending slack

echo "flow_gate_bad: the gate failed on each bad input as it must"
