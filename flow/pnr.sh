#!/usr/bin/env bash
# Usage: flow/pnr.sh OUTDIR SEED [BUILD]
set -euo pipefail
out=$1
seed=$2
build=${3:-build}
mkdir -p "$out"

nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$build/synth/proto_top.json" \
  --lpf constraints/proto_top.lpf \
  --placer heap --router router2 --seed "$seed" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/proto_top.config" \
  --log "$out/nextpnr.log" -q || echo "nextpnr exit $?" > "$out/failed"

python3 flow/report.py "$out"
