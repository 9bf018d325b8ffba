#!/usr/bin/env bash
set -euo pipefail
out=$1
models=$FLOW_HOME/platforms/asap7/verilog/stdcell

# The kit ships models under the RVT names only, so each threshold gets a
# renamed copy. Their user primitives are guarded and defined once.
mkdir -p "$(dirname "$out")"
: > "$out.tmp"
for vt in R L SL; do
  for file in "$models"/asap7sc7p5t_{AO,INVBUF,OA,SEQ,SIMPLE}_RVT_*.v "$models/empty.v"; do
    sed "s/_ASAP7_75t_R\b/_ASAP7_75t_${vt}/g" "$file" >> "$out.tmp"
  done
done
mv "$out.tmp" "$out"
