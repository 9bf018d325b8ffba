#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."

query() {
  make -s --no-print-directory --eval "query: ; @echo \$($1)" query "${@:2}"
}
checks=$(query CHECKS_BUILD "$@")
out=$checks/idle_enables_netlist_bad
mkdir -p $out

make --no-print-directory layout-netlist cell-models "$@" > $out/prepare.log 2>&1 || { cat $out/prepare.log; exit 1; }
netlists=($(query FLAT_NETLISTS "$@"))
cells=$(query CELL_MODELS "$@")
VERILATE=$(query VERILATE "$@")
export VERILATE

# The chip enable of the log macro of way 0, half 1 tied high in the top
python3 tests/cases/tie_macro_pin.py "${netlists[0]}" $out/windlass.v \
  --instance 'u_log.gen_way[0].gen_half[1].u_macro.u_macro' --pin ce_in --value 1 || exit 1

tests/idle_enables.sh --netlist $out/check rtl/windlass_pkg.sv $out/windlass.v "${netlists[@]:1}" "$cells" \
  | tee $out/check.log
status=${PIPESTATUS[0]}
if [ $status -eq 0 ]; then
  echo "idle_enables_netlist_bad: the check passed a macro enabled in every cycle"
  exit 1
fi
if ! grep -qE '^  log way0 half1 \(256x128\) +enabled in [0-9]+ idle cycles' $out/check.log \
    || [ "$(grep -cE '^  .* enabled in [0-9]+ idle cycles' $out/check.log)" -ne 1 ]; then
  echo "idle_enables_netlist_bad: the check failed, but not on that macro alone"
  exit 1
fi
echo "idle_enables_netlist_bad: the check failed as it must"
