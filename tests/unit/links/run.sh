#!/bin/bash
# Link block testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
models=${ECP5_MODELS:-$root/sim/ecp5}
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/links_tb}

# Take the primitive models from their file list when there is one
if [ -f "$models/ecp5_sim.f" ]; then
  model_files=(-F "$models/ecp5_sim.f")
elif ls "$models"/*.sv > /dev/null 2>&1; then
  model_files=("$models"/*.sv)
else
  echo "links_tb: no ECP5 primitive models in $models" >&2
  exit 1
fi

echo "links_tb: building $rtl in $build"
mkdir -p "$build"
verilator --binary --timing -j "${JOBS:-3}" -Wno-fatal -Wno-lint -Wno-style \
  --Mdir "$build" -o links_tb --top-module links_tb \
  -I"$rtl" "${model_files[@]}" \
  "$rtl/link_pkg.sv" "$rtl/link_gearbox.sv" "$rtl/return_buffers.sv" \
  "$rtl/link_framer.sv" "$rtl/return_aligner.sv" "$rtl/return_decode.sv" \
  "$rtl/busy_throttle.sv" "$rtl/upstream_framer.sv" "$rtl/ttc_links.sv" \
  "$root/tests/unit/links/links_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# Run one seed with each gearbox offset, and one with drifting return links
runs=("1" "2 +offset" "3 +drift")
[ -n "${RUN_ONLY:-}" ] && runs=("$RUN_ONLY")
status=0
for run in "${runs[@]}"; do
  set -- $run
  echo "links_tb: seed $1 ${2:-}"
  "$build/links_tb" +verilator+seed+"$1" +ttc_seed="$1" ${2:-} | tee "$build/seed$1.log" | grep -E "^[0-9]+ [a-z]|ERROR|passed"
  grep -q " 0 failed" "$build/seed$1.log" || status=1
done
exit $status
