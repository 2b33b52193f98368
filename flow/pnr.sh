#!/usr/bin/env bash
# Usage: flow/pnr.sh OUTDIR SEED [BUILD]
set -euo pipefail
out=$1
seed=$2
build=${3:-build}
mkdir -p "$out"
rm -f "$out/failed" "$out/floorplan.txt" "$out/floorplan.json" "$out"/heat_*.csv

floorplan=flow/floorplan.py
if [ ! -f "$floorplan" ]; then
  echo "pnr: $floorplan not found" >&2
  exit 1
fi

# ROUTER_SETTINGS: NAME=VALUE pairs of nextpnr settings without a command-line
# option, carried to nextpnr in a copy of the netlist. By default router2's
# present congestion cost grows by 1.15 per iteration, not 2.0 (run 09);
# ROUTER_SETTINGS= (empty) leaves nextpnr's own settings.
router_settings=${ROUTER_SETTINGS-router2/currCongWeightMult=1.15}
netlist="$build/synth/proto_top.json"
rm -f "$out/netlist.json"
if [ -n "$router_settings" ]; then
  python3 flow/netlist_settings.py "$netlist" "$out/netlist.json" $router_settings
  netlist="$out/netlist.json"
fi

FLOORPLAN_OUT="$out" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$netlist" \
  --lpf constraints/proto_top.lpf \
  --pre-place "$floorplan" \
  --placer "${PLACER:-heap}" ${PLACER_OPTIONS:-} --router router2 --seed "$seed" \
  --router2-heatmap "$out/heat" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" --textcfg "$out/proto_top.config" \
  --log "$out/nextpnr.log" -q || echo "nextpnr exit $?" > "$out/failed"

# The floorplan writes its cell list last, so a missing list means the script stopped the run
if [ ! -f "$out/floorplan.json" ]; then
  echo "pnr: floorplan failed, see $out/nextpnr.log" >&2
  exit 1
fi

status=0
python3 flow/report.py "$out" || status=1
python3 flow/heatmap.py "$out/heat" > "$out/congestion.txt" || status=1
if [ -f "$out/routed.json" ]; then
  python3 flow/floorplan_check.py "$out/floorplan.json" "$out/routed.json" | tee "$out/floorplan_check.txt" || status=1
fi
exit $status
