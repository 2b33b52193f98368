#!/usr/bin/env bash
# Usage: flow/synth.sh OUTDIR "FILES"
set -euo pipefail
out=$1
files=$2
lib=$(yosys-config --datdir)/ecp5/cells_bb.v
mkdir -p "$out"

# Comparisons with a constant, and subsystem adders and comparisons of up to
# 12 bits, go to LUTs, because nextpnr adds a feed-in and a feed-out cell to
# every carry chain. The scheduler and the queue manager keep their chains,
# as they have the least slack at 50 MHz, and so does the shell at 125 MHz.
short_alu="t:\$alu r:Y_WIDTH<=12 %i a:src=*rtl/subsys/* %i a:src=*psx_sched.sv* a:src=*psx_qm* %u %d"

yosys -q -l "$out/synth.log" -p "
  read_slang -D SYNTHESIS $files -v $lib --top proto_top;
  synth_ecp5 -nowidelut -cmp2softlogic -top proto_top -run :map_gates;
  tee -o $out/short_alu.txt select -count $short_alu;
  techmap -map +/techmap.v $short_alu;
  synth_ecp5 -nowidelut -cmp2softlogic -top proto_top -run map_gates: -json $out/proto_top.tmp.json;
  tee -o $out/utilization.txt stat"
mv "$out/proto_top.tmp.json" "$out/proto_top.json"
