#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/equiv_bad
mkdir -p $out

make --no-print-directory layout-netlist "$@" > $out/layout.log 2>&1 || { cat $out/layout.log; exit 1; }
netlist=$(make -s --no-print-directory --eval 'netlist-path: ; @echo $(LAYOUT_NETLIST)' netlist-path "$@")

# The buffer that drives west0_ready becomes an inverter. A gate deep in the
# logic can leave the proof without an answer at its budget, which fails too
# but takes half an hour.
python3 - "$netlist" $out/windlass.v <<'PYTHON' || exit 1
import re
import sys

text = open(sys.argv[1]).read()
cell = re.compile(r"^(\s*)BUFx\w+?_ASAP7_75t_(L|R|SL)(\s+\S+\s*\((?:[^;]*?)\.Y\(west0_ready\)\);)", re.M)
match = cell.search(text)
if not match:
    sys.exit("no buffer drives west0_ready")
text = text[:match.start()] + f"{match.group(1)}INVx2_ASAP7_75t_{match.group(2)}{match.group(3)}" + text[match.end():]
open(sys.argv[2], "w").write(text)
print("buffer" + match.group(3).split("(")[0].rstrip() + " of west0_ready changed to INVx2")
PYTHON

make --no-print-directory equiv EQUIV_NETLIST=$out/windlass.v EQUIV_DIR=$out "$@" > $out/equiv.log 2>&1
status=$?
echo "make equiv ended with status $status, see $out/equiv.log"
if [ $status -eq 0 ]; then
  echo "equiv_bad: the check passed a wrong netlist"
  exit 1
fi
echo "equiv_bad: the check failed as it must"
