#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

query() {
  make -s --no-print-directory --eval "query: ; @echo \$($1)" query "${@:2}"
}
checks=$(query CHECKS_BUILD "$@")
out=$checks/bench_netlist_bad
mkdir -p $out

make --no-print-directory layout-netlist cell-models "$@" > $out/prepare.log 2>&1 || { cat $out/prepare.log; exit 1; }
netlists=($(query FLAT_NETLISTS "$@"))
cells=$(query CELL_MODELS "$@")
VERILATE=$(query VERILATE "$@")
export VERILATE

# Write data bit 0 of the bank's data macro tied low, in every bank copy,
# and the same bit of the log macro of way 1, half 0 in the top. Both are
# behind SEC-DED, so the traffic before the BIST corrects the first and never
# reads the second, and the BIST must flag bits 0, 3, ..., 21 and 26
# (BIST_FAIL 04249249).
python3 tests/cases/tie_macro_pin.py "${netlists[0]}" $out/windlass.v \
  --instance 'u_log.gen_way[1].gen_half[0].u_macro.u_macro' --pin wd_in --bit 0 --value 0 || exit 1
python3 tests/cases/tie_macro_pin.py "${netlists[1]}" $out/bank.v \
  --instance u_data.u_macro --pin wd_in --bit 0 --value 0 || exit 1

tests/bench_netlist.sh $out/bench "$cells" $out/windlass.v $out/bank.v | tee $out/check.log
status=${PIPESTATUS[0]}
if [ $status -eq 0 ]; then
  echo "bench_netlist_bad: the check passed macros with a tied data bit"
  exit 1
fi
if ! grep -q 'BIST_FAIL reads 04249249 in read 0' "$out/bench/logs/test=bist.log"; then
  echo "bench_netlist_bad: the check failed, but the BIST run did not flag exactly the tied macros"
  exit 1
fi
echo "bench_netlist_bad: the check failed as it must"
