#!/usr/bin/env bash
# Four-state run of the card netlist under Icarus
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/netlist
netlist=$root/build/synth/ttc_top_netlist.v
model=$root/build/model
run_us=1600
check_after_us=0
seed=1
plant=0
limit=${RUN_LIMIT:-7200}

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --model) model=$2; shift 2 ;;
    --run-us) run_us=$2; shift 2 ;;
    --check-after-us) check_after_us=$2; shift 2 ;;
    --seed) seed=$2; shift 2 ;;
    --plant) plant=1; shift ;;
    *) echo "four_state.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

# Check tools and inputs
for tool in iverilog vvp yosys-config timeout python3; do
  command -v $tool >/dev/null || { echo "four_state.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5
for file in "$netlist" "$model/ttcmodel" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$root/sim/ecp5/ecp5_sim.f"; do
  [ -e "$file" ] || { echo "four_state.sh: $file not found"; echo "0 passed, 1 failed"; exit 1; }
done
mkdir -p "$build"
build=$(cd "$build" && pwd)
name=four_state
[ $plant = 1 ] && name=four_state_planted

# Write the ONU stream, one orbit more than the run needs
orbits=$(python3 -c "import math; print(math.ceil($run_us / 88.92) + 1)")
echo "== ONU stream: $orbits orbits of 3564 BX, random triggers, seed $seed"
"$model/ttcmodel" onu-stream --orbits "$orbits" --triggers random --probability 0.5 --seed "$seed" \
  > "$build/onu_stream.txt" || { echo "four_state.sh: ttcmodel onu-stream failed"; echo "0 passed, 1 failed"; exit 1; }

# Take the idle return frame from the model
idle=$("$model/ttcmodel" encode 0 | awk 'NR == 2 && $3 ~ /^0x[0-9a-f]+$/ { print substr($3, 3) }')
[ -n "$idle" ] || { echo "four_state.sh: no idle frame from ttcmodel encode"; echo "0 passed, 1 failed"; exit 1; }
echo "== idle return frame 0x$idle"

# Plant an output driven by an uninitialised register
source=$netlist
if [ $plant = 1 ]; then
  source=$build/ttc_top_planted.v
  sites=$(grep -c '\.Q(status_led\[0\])' "$netlist")
  if [ "$sites" != 1 ]; then
    echo "four_state.sh: expected one driver of status_led[0], found $sites"
    echo "0 passed, 1 failed"
    exit 1
  fi
  tail -1 "$netlist" | grep -q '^endmodule' || { echo "four_state.sh: netlist does not end in endmodule"; echo "0 passed, 1 failed"; exit 1; }
  echo "== planting: status_led[0] driven by an uninitialised register in $source"
  sed -e 's/\.Q(status_led\[0\])/.Q()/' \
      -e '$d' "$netlist" > "$source"
  cat >> "$source" <<'EOF'
  reg status_led_stuck;
  always @(posedge osc_25m)
    status_led_stuck <= status_led_stuck;
  assign status_led[0] = status_led_stuck;
endmodule
EOF
fi

# Compile the netlist with the project's primitive models and Yosys's fabric cells
# The fabric cells are read from the two files that cells_sim.v includes,
# because its own DP16KD has no behaviour and tests/netlist/DP16KD.sv stands
# in for it.
prims=()
while read -r file; do
  case $file in *.vlt|''|'#'*) ;; *) prims+=("$root/sim/ecp5/$file") ;; esac
done < "$root/sim/ecp5/ecp5_sim.f"
echo "== iverilog: $(basename "$source") with sim/ecp5, tests/netlist/DP16KD.sv and the fabric cells of $cells"
start=$SECONDS
iverilog -g2012 -DNO_INCLUDES -I"$cells" -s tb_four_state -o "$build/$name.vvp" \
  "${prims[@]}" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$here/DP16KD.sv" "$source" "$here/tb_four_state.sv" \
  > "$build/$name.build.log" 2>&1
status=$?
if [ $status -ne 0 ]; then
  tail -20 "$build/$name.build.log"
  echo "four_state.sh: build failed, log in $build/$name.build.log"
  echo "0 passed, 1 failed"
  exit 1
fi
echo "== built in $((SECONDS - start)) s"

# Run, showing the testbench's progress lines
echo "== vvp: $run_us us simulated, outputs checked from $check_after_us us after reset, limit $limit s"
start=$SECONDS
timeout "$limit" vvp -n "$build/$name.vvp" +onu_stream="$build/onu_stream.txt" +idle_frame="$idle" \
  +run_us="$run_us" +check_after_us="$check_after_us" +seed="$seed" +ttc_seed="$seed" > "$build/$name.log" 2>&1 &
runner=$!
tail -n +1 -f "$build/$name.log" --pid=$runner | grep --line-buffered '^four-state:'
wait $runner
status=$?
echo "== vvp ended with status $status after $((SECONDS - start)) s, log $build/$name.log"
[ $status -eq 124 ] && echo "four_state.sh: killed by the time limit of $limit s"

# Judge
if [ $plant = 1 ]; then
  if [ $status -ne 0 ] && grep -q '^four-state: UNKNOWN status_led\[0\]' "$build/$name.log" \
     && grep -q '^four-state: FAIL' "$build/$name.log"; then
    echo "planted uninitialised register caught"
    echo "1 passed, 0 failed"
    exit 0
  fi
  echo "four_state.sh: the planted register on status_led[0] was not reported"
  echo "0 passed, 1 failed"
  exit 1
fi
if [ $status -eq 0 ] && grep -q '^four-state: PASS' "$build/$name.log" \
   && ! grep -q '^four-state: \(FAIL\|UNKNOWN\)' "$build/$name.log"; then
  echo "1 passed, 0 failed"
  exit 0
fi
echo "0 passed, 1 failed"
exit 1
