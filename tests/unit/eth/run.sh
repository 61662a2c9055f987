#!/bin/bash
# Ethernet unit testbench
set -euo pipefail

root=$(cd "$(dirname "$0")/../../.." && pwd)
models=${ECP5_MODELS:-$root/sim/ecp5}
rtl=${RTL_DIR:-$root/rtl}
build=${BUILD_DIR:-$root/build/eth_tb}
jobs=${JOBS:-3}
mkdir -p "$build"

for tool in verilator cmake g++; do
  command -v $tool > /dev/null || { echo "eth_tb: $tool not found" >&2; exit 1; }
done

# Reference model library
echo "eth_tb: reference model into $build/model"
cmake -S "$root/model" -B "$build/model" -DCMAKE_BUILD_TYPE=Release -DTTC_MODEL_TESTS=OFF > /dev/null
cmake --build "$build/model" -j "$jobs" --target ttcmodel > "$build/model.log" 2>&1 \
  || { tail -20 "$build/model.log"; exit 1; }

# Host model on its own, driver wired to receiver
echo "eth_tb: host model loopback"
g++ -std=c++17 -O2 -Wall -Wextra -I"$root/model/include" -I"$root/tb" \
  "$root/tests/unit/eth/host_loopback.cpp" "$root/tb/eth_host.cpp" "$build/model/libttcmodel.a" \
  -o "$build/host_loopback"
"$build/host_loopback" | tee "$build/host_loopback.log"

# The unit with the project's models of the I/O cells and a short repeat lifetime
sources=("$rtl/link_pkg.sv" "$rtl/rx_pkg.sv" "$rtl/ttc_pkg.sv" "$rtl/reg_engine_pkg.sv"
         "$models/IDDRX1F.sv" "$models/ODDRX1F.sv" "$models/DELAYG.sv"
         "$rtl/sync_bits.sv" "$rtl/reset_sync.sv" "$rtl/async_fifo.sv")
for file in "$rtl"/eth_*.sv "$rtl"/reg_engine*.sv "$rtl/sc_links.sv" "$rtl/record_unit.sv" \
            "$rtl/trigger_history.sv"; do
  [[ " ${sources[*]} " == *" $file "* ]] || sources+=("$file")
done
lifetime=${LIFETIME_CYCLES:-62500}
echo "eth_tb: building eth_unit in $build/obj"
verilator --cc --exe --build --timing -j "$jobs" -Wno-fatal -Wno-lint -Wno-style \
  --timescale 1ps/1ps --top-module eth_unit -GREPEAT_LIFETIME_CYCLES="$lifetime" \
  -I"$rtl" -I"$models" \
  -CFLAGS "-O2 -std=c++17 -I$root/model/include -I$root/tb" \
  -LDFLAGS "$build/model/libttcmodel.a" \
  -Mdir "$build/obj" -o eth_unit_tb \
  "${sources[@]}" "$root/tests/unit/eth/eth_unit_tb.cpp" "$root/tb/eth_host.cpp" "$root/tb/protocol_cases.cpp" \
  > "$build/build.log" 2>&1 \
  || { tail -30 "$build/build.log"; exit 1; }

# Scenarios, each with its own seed and PHY clock offset
cases=$(ls "$root"/tests/cases/protocol/*.txt | xargs -n1 basename | sed 's/\.txt$//' \
  | grep -v -x -e saturation -e reconfigure_guard | paste -sd, -)
runs=("basic seed=1 phy_ppm=100" "basic seed=2 phy_ppm=-100 osc_ppm=30" "resets seed=3" "flood seed=4 phy_ppm=-37"
      "protocol seed=5 cases=$cases" "records seed=6 phy_ppm=50")
[ -n "${RUN_ONLY:-}" ] && runs=("$RUN_ONLY")

for run in "${runs[@]}"; do
  set -- $run
  name=$1-${2#seed=}
  echo "eth_tb: $run"
  "$build/obj/eth_unit_tb" scenario="$@" lifetime_cycles="$lifetime" cases_dir="$root/tests/cases/protocol" \
    > "$build/$name.log" 2>&1 &
  while [ "$(jobs -rp | wc -l)" -ge "$jobs" ]; do sleep 1; done
done
wait || true

# Pass only when the loopback and every scenario passed
status=0
grep -q "host loopback: [0-9]* checks, 0 failed" "$build/host_loopback.log" || { echo "eth_tb: host loopback failed"; status=1; }
for run in "${runs[@]}"; do
  set -- $run
  name=$1-${2#seed=}
  grep -E "^FAIL|^  [0-9]|^  model|^  rgmii|^  case" "$build/$name.log" | head -40 | sed "s/^/$name: /"
  if grep -q "^RESULT .*: PASS" "$build/$name.log"; then
    echo "eth_tb: $name passed"
  else
    echo "eth_tb: $name failed, log $build/$name.log"
    status=1
  fi
done
[ $status -eq 0 ] && echo "eth_tb: every run passed"
exit $status
