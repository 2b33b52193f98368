#!/usr/bin/env bash
# Usage: flow/synth.sh OUTDIR "FILES"
set -euo pipefail
out=$1
files=$2
lib=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p "$out"

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS $files -v $lib --top proto_top;
  synth_ecp5 -nowidelut -top proto_top -json $out/proto_top.tmp.json;
  tee -o $out/utilization.txt stat"
mv "$out/proto_top.tmp.json" "$out/proto_top.json"
