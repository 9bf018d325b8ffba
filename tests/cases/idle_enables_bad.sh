#!/usr/bin/env bash
set -uo pipefail
cd "$(dirname "$0")/../.."
out=build/checks/idle_enables_bad
rm -rf $out
mkdir -p $out/rtl
cp rtl/*.sv $out/rtl/

# The tag macros also read in every cycle without a write, idle ones included
sed -i 's/^\(  assign macro_ce = bist.enable ? (bist.check | bist.write) : \)ce;/\1ce | ~we;/' $out/rtl/sram_256x34.sv
if cmp -s rtl/sram_256x34.sv $out/rtl/sram_256x34.sv; then
  echo "sram_256x34.sv was not changed"
  exit 1
fi
diff rtl/sram_256x34.sv $out/rtl/sram_256x34.sv

rtl="$out/rtl/windlass_pkg.sv $(ls $out/rtl/*.sv | grep -v windlass_pkg | sort | tr '\n' ' ')"
make --no-print-directory idle-enables CHECK_RTL="$rtl" CHECKS_BUILD=$out "$@"
status=$?
if [ $status -eq 0 ]; then
  echo "idle_enables_bad: the check passed a copy that reads while idle"
  exit 1
fi
echo "idle_enables_bad: the check failed as it must"
