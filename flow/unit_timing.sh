#!/bin/bash
# Out-of-context timing of one unit on LFE5U-85F-8BG756
set -uo pipefail

unit=${1:?usage: flow/unit_timing.sh UNIT [SEED ...]}
shift
seeds=${*:-1 2 3}
freq=${FREQ:-160}
out=${BUILD:-build}/unit_timing/$unit
mkdir -p "$out"

# Synthesize the unit with fabric stand-ins for its I/O cells
rtl_src="$(ls rtl/*_pkg.sv) $(ls rtl/*.sv | grep -v '_pkg\.sv$')"
echo "unit_timing: synthesizing $unit into $out"
if ! RTL_SRC="$rtl_src" UNIT=$unit OUT=$out yosys -l "$out/yosys.log" -c flow/unit_timing.tcl > /dev/null; then
  echo "unit_timing: synthesis failed, see $out/yosys.log"
  tail -5 "$out/yosys.log"
  exit 1
fi
grep -E "^ +[0-9]+ +(LUT4|TRELLIS_FF|CCU2C|DP16KD|TRELLIS_DPR16X4)$" "$out/stat.txt" | sed 's/^ */unit_timing:   /'

# Keep the link block's I/O stand-ins beside the card's pins
anchor=()
if [ "$unit" = ttc_links ]; then
  export UNIT_IODB=${UNIT_IODB:-$(dirname "$(command -v ecppack)")/../share/trellis/database/ECP5/LFE5U-85F/iodb.json}
  anchor=(--pre-place flow/unit_anchor.py)
fi

# Place and route the seeds side by side, one core each, and stop a seed
# that runs past the time limit
limit=${TIME_LIMIT:-5400}
for seed in $seeds; do
  echo "unit_timing: seed $seed started ($(date -u +%H:%M:%S))"
  timeout "$limit" nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --placer static \
    --seed "$seed" --freq "$freq" --json "$out/$unit.json" "${anchor[@]}" \
    --report "$out/report_$seed.json" --log "$out/pnr_$seed.log" > /dev/null 2>&1 &
done
wait

# Report each seed's figures and its worst path; a seed without a routed
# timing report counts as failed
status=0
for seed in $seeds; do
  log=$out/pnr_$seed.log
  if ! python3 scripts/check_pnr.py --log "$log" --report "$out/report_$seed.json" --every-clock "$freq" > "$out/summary_$seed.txt"; then
    status=1
  fi
  echo "unit_timing: seed $seed: $(grep -E '(PASS|FAIL)$' "$out/summary_$seed.txt" | awk '{print $1, $2, "MHz", $NF}' | paste -sd ';')"
  grep -E '^check_pnr: (missing|no|the log)' "$out/summary_$seed.txt" | sed 's/^/unit_timing:   /'

  # Take the worst path after routing: its first source, last sink and levels
  awk '/Routing complete/ { routed = 1 }
       routed && /Critical path report for clock/ { in_path = 1; levels = 0; source = ""; next }
       in_path && / logic / { levels++ }
       in_path && /Source/ && source == "" { source = $NF }
       in_path && /Sink/ { sink = $NF }
       in_path && /ns logic,/ { in_path = 0; path = source " -> " sink ", " levels " logic cells, " $2 " ns logic, " $5 " ns routing" }
       END { if (path != "") print path }' "$log" | sed 's/^/unit_timing:   worst path /'
done
[ $status -eq 0 ] && echo "unit_timing: $unit met $freq MHz on seeds $seeds" \
  || echo "unit_timing: $unit FAILED on at least one seed of $seeds"
exit $status
