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
  "$rtl/link_pkg.sv" "$rtl/reset_sync.sv" "$rtl/link_gearbox.sv" "$rtl/return_buffers.sv" \
  "$rtl/link_framer.sv" "$rtl/return_aligner.sv" "$rtl/return_decode.sv" \
  "$rtl/busy_throttle.sv" "$rtl/upstream_framer.sv" "$rtl/ttc_links.sv" \
  "$root/tests/unit/links/links_tb.sv" > "$build/build.log" 2>&1 \
  || { tail -20 "$build/build.log"; exit 1; }

# Run one seed with each gearbox offset at heavy jitter, zones of about 34
# taps, and the drift with zones of about 6 taps, as specified, and again
# with zones of about 34 taps. Repeat the specified drift with DELAYF taps of
# 20 and 30 ps, so that a UI spans 104 and 69 taps.
runs=("1 +jitter=400" "2 +offset +jitter=400" "3 +drift +jitter=50" "4 +drift +jitter=400"
      "5 +drift +jitter=50 +delayf_tap_ps=20" "6 +drift +jitter=50 +delayf_tap_ps=30")
[ -n "${RUN_ONLY:-}" ] && runs=("$RUN_ONLY")

# Run the seeds side by side, JOBS at a time
for run in "${runs[@]}"; do
  set -- $run
  seed=$1
  shift
  echo "links_tb: seed $seed $*"
  "$build/links_tb" +verilator+seed+"$seed" +ttc_seed="$seed" "$@" 2>&1 | tee "$build/seed$seed.log" \
    | grep --line-buffered -E "^[0-9]+ [a-z]|ERROR|passed" | sed -u "s/^/seed $seed: /" &
  while [ "$(jobs -rp | wc -l)" -ge "${JOBS:-3}" ]; do sleep 1; done
done
wait || true

# Pass only when every run ended with no failed check, apart from the runs
# listed in the README's known issues, which must still fail
known=" 4 "
status=0
for run in "${runs[@]}"; do
  set -- $run
  if grep -q "^[0-9]* passed, 0 failed" "$build/seed$1.log"; then
    if [[ "$known" == *" $1 "* ]]; then
      echo "links_tb: seed $1 passed but is listed as a known failure"
      status=1
    fi
  elif [[ "$known" == *" $1 "* ]]; then
    echo "links_tb: seed $1 failed, listed as a known failure"
  else
    echo "links_tb: seed $1 failed"
    status=1
  fi
done
[ $status -eq 0 ] && echo "links_tb: every run passed or failed as listed"
exit $status
