#!/usr/bin/env bash
# Usage: flow/synth.sh OUTDIR "FILES"
set -euo pipefail
out=$1
files=$2
lib=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p "$out"

# Comparisons with a constant go to LUTs, because nextpnr adds a feed-in and a
# feed-out cell to every carry chain.
yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS $files -v $lib --top proto_top;
  synth_ecp5 -nowidelut -cmp2softlogic -top proto_top -json $out/proto_top.tmp.json;
  tee -o $out/utilization.txt stat"
mv "$out/proto_top.tmp.json" "$out/proto_top.json"
