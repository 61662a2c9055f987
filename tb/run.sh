#!/usr/bin/env bash
# Top-level testbench build and run
set -u -o pipefail

root=$(cd "$(dirname "$0")/.." && pwd)
build=$root/build/tb
model=""
model_ready=0
set_name=ci
cases=""
check_cases=0
jobs=4
build_jobs=""
only=""
rtl_dir=$root/rtl
prims_dir=$root/sim/ecp5
stop_list=""
first=""
coverage=0
build_only=0
trace=()
params=()
extra=()
# Repeat lifetime of the reply cache and PHY reset time, shortened for simulation
eth_lifetime=12500
phy_reset=500

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --model) model=$2; shift 2 ;;
    --model-ready) model_ready=1; shift ;;
    --set) set_name=$2; shift 2 ;;
    --cases) cases=$2; shift 2 ;;
    --check-cases) check_cases=1; shift ;;
    --jobs) jobs=$2; shift 2 ;;
    --build-jobs) build_jobs=$2; shift 2 ;;
    --only) only=$2; shift 2 ;;
    --rtl) rtl_dir=$2; shift 2 ;;
    --prims) prims_dir=$2; shift 2 ;;
    --stop-at-failure) stop_list=$2; shift 2 ;;
    --first) first=$2; shift 2 ;;
    --coverage) coverage=1; shift ;;
    --param) params+=("-G$2"); shift 2 ;;
    --build-only) build_only=1; shift ;;
    --trace) trace=(--trace -CFLAGS -DTB_TRACE); shift ;;
    --eth-lifetime) eth_lifetime=$2; shift 2 ;;
    --phy-reset) phy_reset=$2; shift 2 ;;
    --) shift; extra=("$@"); break ;;
    *) echo "run.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

cases=${cases:-$root/tests/cases/tb/$set_name.txt}

# Read the case list and refuse a repeated label before anything runs,
# because each case's files are named after its label
labels=()
declare -A case_args=() case_line=()
if [ $build_only -eq 0 ]; then
  [ -f "$cases" ] || { echo "run.sh: no case list $cases" >&2; echo "0 passed, 1 failed"; exit 1; }
  repeated=0
  line=0
  while read -r label arguments || [ -n "$label" ]; do
    line=$((line + 1))
    case $label in ''|'#'*) continue ;; esac
    if [ -n "${case_line[$label]+set}" ]; then
      echo "run.sh: label $label is repeated in $cases (lines ${case_line[$label]} and $line)" >&2
      repeated=$((repeated + 1))
      continue
    fi
    case_line[$label]=$line
    case_args[$label]=$arguments
    if [ -z "$only" ] || [[ $label == $only* ]]; then
      labels+=("$label")
    fi
  done < "$cases"
  if [ $repeated -gt 0 ]; then
    echo "run.sh: nothing run, since $cases repeats a label; give every case its own" >&2
    echo "0 passed, 1 failed"
    exit 1
  fi
  [ ${#labels[@]} -gt 0 ] || { echo "run.sh: no case selected"; echo "0 passed, 1 failed"; exit 1; }
  if [ $check_cases -eq 1 ]; then
    echo "run.sh: ${#case_line[@]} cases in $cases, every label unique"
    exit 0
  fi
fi

mkdir -p "$build"
build=$(cd "$build" && pwd)
model=${model:-$build/model}
mkdir -p "$model"
model=$(cd "$model" && pwd)

for tool in verilator cmake g++ make stdbuf; do
  command -v $tool >/dev/null || { echo "run.sh: $tool not found" >&2; echo "0 passed, 1 failed"; exit 1; }
done
[ -f "$rtl_dir/ttc_top.sv" ] || { echo "run.sh: $rtl_dir/ttc_top.sv not found" >&2; echo "0 passed, 1 failed"; exit 1; }
if [ -n "$stop_list" ] && [ ! -f "$stop_list" ]; then
  echo "run.sh: no known-failure list $stop_list" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

# Bring the reference model up to date, since a stale library checks against old frames
if [ $model_ready -eq 1 ]; then
  echo "== reference model from $model, built by the caller"
else
  echo "== reference model into $model"
  cmake -S "$root/model" -B "$model" -DCMAKE_BUILD_TYPE=Release >/dev/null || exit 1
  cmake --build "$model" -j "$jobs" --target ttcmodel || exit 1
fi
if [ ! -f "$model/libttcmodel.a" ]; then
  echo "run.sh: no reference model library in $model" >&2
  echo "0 passed, 1 failed"
  exit 1
fi

# Line coverage writes its counts from a final block bound into the top level
coverage_args=()
coverage_files=()
if [ $coverage -eq 1 ]; then
  coverage_args=(--coverage-line)
  coverage_files=("$root/tb/coverage_write.sv")
fi

# Verilate the top level with the primitive models
echo "== verilator: ttc_top with sim/ecp5 into $build/obj"
if [ -f "$prims_dir/ecp5_sim.f" ]; then
  prims=$(sed -e '/^#/d' -e '/^$/d' -e "s|^|$prims_dir/|" "$prims_dir/ecp5_sim.f")
else
  prims=$(ls "$prims_dir"/*_pkg.sv; ls "$prims_dir"/*.sv | grep -v '_pkg\.sv$')
fi
rtl=$(ls "$rtl_dir"/*_pkg.sv 2>/dev/null; ls "$rtl_dir"/*.sv | grep -v '_pkg\.sv$')

# A netlist has its parameters built in, so only the RTL gets the shortened lifetime and PHY reset
parameters=()
if grep -q 'parameter int *PHY_RESET_CYCLES' "$rtl_dir/ttc_top.sv"; then
  parameters=(-GREPEAT_LIFETIME_CYCLES="$eth_lifetime" -GPHY_RESET_CYCLES="$phy_reset")
fi
build_start=$SECONDS
verilator --cc --exe --build --timing --vpi --assert -j "${build_jobs:-$jobs}" "${trace[@]}" "${coverage_args[@]}" "${params[@]}" \
  --timescale 1ps/1ps --top-module ttc_top -Wno-fatal -Wno-lint -Wno-style \
  "${parameters[@]}" \
  -I"$prims_dir" -I"$rtl_dir" \
  -CFLAGS "-O2 -std=c++17 -I$root/model/include -I$root/tb -DTB_REPEAT_LIFETIME_CYCLES=$eth_lifetime" \
  -LDFLAGS "$model/libttcmodel.a" \
  -MAKEFLAGS "OPT_FAST=-O2 OPT_SLOW=-O1 OPT_GLOBAL=-O2" \
  -Mdir "$build/obj" -o ttc_tb \
  "$root/tb/verilator.vlt" $prims $rtl "${coverage_files[@]}" \
  "$root"/tb/*.cpp > "$build/verilator.log" 2>&1
status=$?
grep -E '%(Error|Warning-(WIDTH|MULTIDRIVEN|LATCH|COMBDLY))' "$build/verilator.log" | head -20
if [ $status -ne 0 ] || [ ! -x "$build/obj/ttc_tb" ]; then
  tail -30 "$build/verilator.log"
  echo "run.sh: build failed, log in $build/verilator.log" >&2
  echo "0 passed, 1 failed"
  exit 1
fi
echo "== built in $((SECONDS - build_start)) s${params[*]:+ with ${params[*]}}"
[ $build_only -eq 1 ] && exit 0

# Run every case of the set, a few at a time
mkdir -p "$build/logs"
rm -f "$build"/logs/*.log "$build"/logs/*.status "$build"/logs/*.args "$build"/logs/*.pid "$build"/logs/*.dat \
  "$build/logs/stop"
for label in "${labels[@]}"; do
  printf '%s\n' "${case_args[$label]}" > "$build/logs/$label.args"
done
echo "== ${#labels[@]} cases from $(basename "$cases" .txt), $jobs at a time"

# Labels whose failure does not stop the run
known=" "
if [ -n "$stop_list" ]; then
  while read -r label _; do
    case $label in ''|'#'*) continue ;; esac
    known="$known$label "
  done < "$stop_list"
  echo "== stopping every case at the first failure of a case not listed in $stop_list"
fi

# Start the named cases first, and known failures last when a failure stops the run
ordered=()
for label in ${first//,/ }; do
  if [[ " ${labels[*]} " == *" $label "* ]]; then
    ordered+=("$label")
  else
    echo "run.sh: --first names $label, which is not in the set"
  fi
done
for pass in other known; do
  for label in "${labels[@]}"; do
    [[ " ${ordered[*]} " == *" $label "* ]] && continue
    if [[ $known == *" $label "* ]]; then [ $pass = known ] || continue; else [ $pass = other ] || continue; fi
    ordered+=("$label")
  done
done
labels=("${ordered[@]}")

run_case() {
  local label=$1
  local args
  read -r -a args < "$build/logs/$label.args"
  if [ $coverage -eq 1 ]; then
    args+=("+verilator+coverage+file+$build/logs/$label.dat")
  fi
  args+=("cases_dir=$root/tests/cases/protocol")
  local start=$SECONDS
  echo "-- $label: started"

  # Flush every line so that a stop request sees a failure as soon as it is printed.
  stdbuf -oL timeout "${TB_CASE_TIMEOUT:-3600}" "$build/obj/ttc_tb" "${args[@]}" "${extra[@]}" \
    > "$build/logs/$label.log" 2>&1 &
  echo $! > "$build/logs/$label.pid"
  wait $!
  local status=$?
  rm -f "$build/logs/$label.pid"

  # Every scenario of the case prints one RESULT line; a missing one counts as failed.
  local expected passes fails
  expected=$(sed -n 's/^STEPS \([0-9]*\)$/\1/p' "$build/logs/$label.log" | head -1)
  expected=${expected:-1}
  passes=$(grep -c '^RESULT .*: PASS' "$build/logs/$label.log")
  fails=$(grep -c '^RESULT .*: FAIL' "$build/logs/$label.log")
  [ $((passes + fails)) -lt "$expected" ] && fails=$((expected - passes))
  [ $status -ne 0 ] && [ "$fails" -eq 0 ] && fails=1

  # A planted case passes only when its own check fires.
  local planted
  planted=$(printf '%s\n' "${args[@]}" | sed -n 's/^expect_fail=//p' | tr '_' ' ')
  if [ -n "$planted" ]; then
    if [ "$fails" -gt 0 ] && grep -q "^FAIL at [^:]*: $planted:" "$build/logs/$label.log"; then
      passes=1; fails=0
    else
      passes=0; fails=1
      echo "-- $label: the planted fault was not reported as '$planted'" >> "$build/logs/$label.log"
    fi
  fi

  # A case cut short by a stop request counts only if it had failed by then.
  if [ -f "$build/logs/stop" ] && [ $status -ge 128 ] && [ -z "$planted" ] \
     && ! grep -qE '^FAIL|^RESULT .*: FAIL' "$build/logs/$label.log"; then
    echo "stopped" > "$build/logs/$label.status"
    echo "-- $label: stopped after $((SECONDS - start)) s, log $build/logs/$label.log"
    return
  fi

  echo "$passes $fails" > "$build/logs/$label.status"
  [ $status -eq 124 ] && echo "-- $label: killed by the case time-out" >> "$build/logs/$label.log"
  grep -E '^(FAIL|  ready|  latency overall|  failures)' "$build/logs/$label.log" | head -12 | sed "s/^/   [$label] /"
  grep '^RESULT ' "$build/logs/$label.log" | sed "s/^/   [$label] /"
  echo "-- $label: $passes passed, $fails failed (exit $status) in $((SECONDS - start)) s, log $build/logs/$label.log"
}

# Stop every running case once a case outside the known list has failed
watch_failures() {
  local trigger=""
  while [ -z "$trigger" ] && sleep 2 > /dev/null; do
    for label in "${labels[@]}"; do
      [[ $known == *" $label "* ]] && continue
      grep -q 'expect_fail=' "$build/logs/$label.args" && continue
      local log=$build/logs/$label.log
      [ -f "$log" ] || continue
      trigger=$(grep -m 1 -E '^FAIL|^RESULT .*: FAIL' "$log")
      if [ -z "$trigger" ] && [ -f "$build/logs/$label.status" ]; then
        local fails
        read -r _ fails < "$build/logs/$label.status"
        [ "${fails:-0}" != stopped ] && [ "${fails:-0}" -gt 0 ] && trigger="exit with $fails failed"
      fi
      if [ -n "$trigger" ]; then
        touch "$build/logs/stop"
        echo "== stop: $label failed unexpectedly ($trigger)"
        break
      fi
    done
  done

  # Keep stopping, since a case may have started just before the stop marker
  local killed=" "
  while true; do
    for pid_file in "$build"/logs/*.pid; do
      [ -f "$pid_file" ] || continue
      local pid
      pid=$(cat "$pid_file" 2>/dev/null)
      [ -n "$pid" ] && [[ $killed != *" $pid "* ]] || continue
      kill -TERM "$pid" 2>/dev/null
      killed="$killed$pid "
    done
    sleep 1 > /dev/null
  done
}

# Show where the running cases are once a minute
(
  while sleep 60 > /dev/null; do
    for log in "$build"/logs/*.log; do
      label=$(basename "$log" .log)
      [ -f "$build/logs/$label.status" ] && continue
      line=$(grep -E '^  [0-9.]+ us simulated|^== step' "$log" | tail -1)
      [ -n "$line" ] && echo "   [$label]$line"
    done
  done
) &
ticker=$!
watcher=""
if [ -n "$stop_list" ]; then
  watch_failures &
  watcher=$!
fi

running=0
for label in "${labels[@]}"; do
  if [ -f "$build/logs/stop" ]; then
    echo "stopped" > "$build/logs/$label.status"
    echo "-- $label: not started after the stop"
    continue
  fi
  run_case "$label" &
  running=$((running + 1))
  if [ $running -ge "$jobs" ]; then
    wait -n
    running=$((running - 1))
  fi
done
while [ "$running" -gt 0 ]; do
  wait -n
  running=$((running - 1))
done
kill "$ticker" 2>/dev/null
wait "$ticker" 2>/dev/null
if [ -n "$watcher" ]; then
  kill "$watcher" 2>/dev/null
  wait "$watcher" 2>/dev/null
fi

# Count scenarios, one per RESULT line
passed=0
failed=0
stopped=0
for label in "${labels[@]}"; do
  if [ "$(cat "$build/logs/$label.status" 2>/dev/null)" = stopped ]; then
    stopped=$((stopped + 1))
    echo "stopped: $label"
    continue
  fi
  read -r case_passed case_failed < "$build/logs/$label.status" 2>/dev/null || { case_passed=0; case_failed=1; }
  passed=$((passed + case_passed))
  failed=$((failed + case_failed))
  [ "$case_failed" -gt 0 ] && echo "failed: $label ($(head -c 300 "$build/logs/$label.args"))"
done

# Pin latency across the tx delay sweep, judged only when every sweep case ran
sweep_points=$(printf '%s\n' "${labels[@]}" | grep -c '^sweep')
sweep_stopped=$(for label in "${labels[@]}"; do
  case $label in sweep*) grep -l '^stopped$' "$build/logs/$label.status" ;; esac
done | wc -l)
sweep=$(for label in "${labels[@]}"; do
  case $label in sweep*) grep -h '^  latency overall' "$build/logs/$label.log" ;; esac
done)
if [ "$sweep_stopped" -gt 0 ]; then
  echo "== tx delay sweep: not judged, $sweep_stopped of $sweep_points points stopped"
elif [ "$sweep_points" -gt 0 ]; then
  if echo "$sweep" | awk -v points="$sweep_points" '
      NF { low = $3; high = $5; if (n == 0 || low < min) min = low; if (n == 0 || high > max) max = high; n++ }
      END {
        ui = 1e6 / 480.95
        printf "== tx delay sweep: %d of %d points, pin latency %.1f to %.1f ps (%.3f to %.3f UI), spread %.1f ps\n", n, points, min, max, min / ui, max / ui, max - min
        exit !(n == points && max - min < ui && min > 87 * ui && max < 89 * ui)
      }'; then
    passed=$((passed + 1))
  else
    failed=$((failed + 1))
    echo "failed: sweep spread"
  fi
fi

[ $stopped -gt 0 ] && echo "== $stopped cases stopped or not started after the first unexpected failure"
echo "$passed passed, $failed failed"
[ $failed -eq 0 ] && [ $stopped -eq 0 ]
