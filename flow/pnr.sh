#!/bin/bash
# Full-size place and route of the card on LFE5U-85F-8BG756
set -uo pipefail

json=$1
out=$2
seed=${3:-1}
mkdir -p "$out"

# Place and route
# Timing-driven rip-up lets router2 move critical connections off the detours
# that congestion otherwise leaves them on.
echo "pnr: seed $seed into $out ($(date -u +%H:%M:%S))"
start=$(date +%s)
PROBE_REPORT="$out/clock_tree.txt" nextpnr-ecp5 --85k --package CABGA756 --speed 8 \
  --json "$json" --lpf constraints/ttc_top.lpf \
  --placer static --router router2 --tmg-ripup --seed "$seed" \
  --pre-place flow/floorplan.py \
  --textcfg "$out/ttc_top.config" \
  --report "$out/report.json" --detailed-timing-report \
  --write "$out/routed.json" \
  --post-route flow/probe/clock_report.py \
  --log "$out/nextpnr.log" > /dev/null 2>&1
status=$?
echo "pnr: nextpnr exit $status after $(( $(date +%s) - start )) s"

# Picture of the placement
python3 scripts/placement_png.py "$out/routed.json" "$out/placement.png" > "$out/placement.txt" || echo "pnr: no placement picture, see $out/placement.txt"

# Report figures whether or not timing was met
python3 scripts/check_pnr.py --log "$out/nextpnr.log" --report "$out/report.json" | tee "$out/summary.txt"
check=${PIPESTATUS[0]}

# The sampler's settings are nextpnr's own names, so check the routed tile
bash scripts/check_sampler_tile.sh "$out/ttc_top.config" | tee -a "$out/summary.txt"
tile=${PIPESTATUS[0]}
if [ "$status" -ne 0 ] || [ "$check" -ne 0 ] || [ "$tile" -ne 0 ]; then
  grep -E "^ERROR" "$out/nextpnr.log" | head -5
  exit 1
fi
