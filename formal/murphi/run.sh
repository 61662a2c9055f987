#!/usr/bin/env bash
# Murphi protocol models

set -u

# usage: run.sh [BUILD_DIR [RUN ...]]
here=$(cd "$(dirname "$0")" && pwd)
build=${1:-/var/cache/narmada-ttc/murphi}
[ $# -gt 0 ] && shift
limit=${MURPHI_TIME_LIMIT:-300}
only=("$@")
passed=0
failed=0

mkdir -p "$build"
summary=$build/summary.txt
: > "$summary"

# check the tools before anything else, since a check that cannot run fails
tools_ok=1
for tool in rumur gcc timeout; do
  if ! command -v "$tool" > /dev/null; then
    echo "missing tool: $tool"
    tools_ok=0
  fi
done

# run NAME MODEL EXPECT [CONSTANT=VALUE ...]
# EXPECT is "pass", or a pattern for the violations the planted fault may cause.
# Planted faults run on one thread, so the search is breadth first and the
# shortest counterexample is reported every time.
run() {
  local name=$1 model=$2 expect=$3
  shift 3

  if [ ${#only[@]} -gt 0 ] && [[ ! " ${only[*]} " =~ " $name " ]]; then
    return
  fi
  if [ $tools_ok -eq 0 ]; then
    echo "FAIL $name: tools missing"
    failed=$((failed + 1))
    return
  fi

  # substitute the configuration into a copy of the model
  local source=$build/$name.m
  cp "$here/$model.m" "$source"
  local setting key value
  for setting in "$@"; do
    key=${setting%%=*}
    value=${setting#*=}
    if [ "$(grep -c "^  $key: [a-z0-9]*;" "$source")" -ne 1 ]; then
      echo "FAIL $name: no constant $key in $model.m"
      failed=$((failed + 1))
      return
    fi
    sed -i "s/^  $key: [a-z0-9]*;/  $key: $value;/" "$source"
  done

  # generate, compile and check
  echo "run  $name ($model.m${*:+, $*})"
  local threads=4
  [ "$expect" = pass ] || threads=1
  if ! rumur --quiet --deadlock-detection stuck --threads $threads \
       --output "$build/$name.c" "$source" > "$build/$name.rumur.log" 2>&1; then
    echo "FAIL $name: rumur could not generate the verifier"
    sed 's/^/     /' "$build/$name.rumur.log" | head -5
    failed=$((failed + 1))
    return
  fi
  if ! gcc -std=gnu11 -O2 -mcx16 -o "$build/$name" "$build/$name.c" -lpthread \
       > "$build/$name.gcc.log" 2>&1; then
    echo "FAIL $name: verifier did not compile"
    failed=$((failed + 1))
    return
  fi

  local log=$build/$name.log start status seconds states
  start=$(date +%s)
  timeout "$limit" "$build/$name" > "$log" 2>&1
  status=$?
  seconds=$(( $(date +%s) - start ))
  states=$(grep -Eo '^[[:space:]]*[0-9]+ states, [0-9]+ rules fired' "$log" | tail -1 | sed 's/^[[:space:]]*//')

  if [ $status -eq 124 ]; then
    echo "FAIL $name: no result within $limit s"
    failed=$((failed + 1))
    echo "$name timeout ${seconds}s" >> "$summary"
    return
  fi

  if [ "$expect" = pass ]; then
    if [ $status -eq 0 ] && grep -q "No error found" "$log"; then
      echo "pass $name: $states, ${seconds} s"
      passed=$((passed + 1))
      echo "$name pass ${seconds}s $states" >> "$summary"
    else
      echo "FAIL $name: $(grep -m1 -E 'failed|error|deadlock|liveness' "$log" | sed 's/^[[:space:]]*//')"
      failed=$((failed + 1))
      echo "$name fail ${seconds}s $states" >> "$summary"
    fi
  else
    local found
    found=$(grep -m1 -Eo "$expect" "$log")
    if [ $status -ne 0 ] && [ -n "$found" ]; then
      echo "pass $name: planted fault found ($found), $states"
      passed=$((passed + 1))
      echo "$name found ${seconds}s $states" >> "$summary"
    else
      echo "FAIL $name: planted fault not found (expected \"$expect\")"
      failed=$((failed + 1))
      echo "$name missed ${seconds}s $states" >> "$summary"
    fi
  fi
}

# message model, design as specified
run messages-one-entry messages pass
run messages-front-end-reset messages pass ENGINE_RESETS=0 FRONT_END_RESETS=1
run messages-two-entries messages pass ENTRY_COUNT=2 ENGINE_RESETS=0
run messages-clock-domain messages pass TARGET=1
run messages-window-two messages pass WINDOW=2 SLOT_COUNT=2 ENGINE_RESETS=0
run messages-late-replies messages pass LATE_REPLIES=true LINK_SEQ_COUNT=4 ENGINE_RESETS=0

# message model, planted faults
run messages-lru-eviction messages "datagram accepted twice" FAULT=1
run messages-naive-match messages "datagram accepted twice" FAULT=2
run messages-no-dedup messages "request executed twice" FAULT=3
run messages-no-resync messages "link reply belongs to another request" FAULT=4
run messages-early-timeout messages "request executed after its final status|link message while idle" FAULT=5
run messages-no-quarantine messages "datagram accepted twice" FAULT=6
run messages-no-drain messages "link message while idle" FAULT=7
run messages-sync-not-reset messages "domain executes an access the bus is not waiting for" TARGET=1 FAULT=8
run messages-port-keeps-request messages "domain executes an access the bus is not waiting for" TARGET=1 FAULT=9
run messages-stale-acknowledge messages "bus completed an access the domain did not execute" TARGET=1 FAULT=10
run messages-window-two-one-slot messages "executed datagram no longer answerable" WINDOW=2 SLOT_COUNT=1
run messages-sync-shares-seq messages "SYNC reply completes a request|link reply belongs to another request" \
  LATE_REPLIES=true LINK_SEQ_COUNT=4 FAULT=11
run messages-late-one-bit messages "SYNC reply completes a request|link reply belongs to another request" \
  LATE_REPLIES=true

# pipeline model, design as specified
run pipeline-one-entry pipeline pass
run pipeline-two-entries pipeline pass ENTRY_COUNT=2 STALLS_INSIDE=false
run pipeline-three-requests pipeline pass MAX_REQUESTS=3 STALLS_INSIDE=false

# pipeline model, planted faults
run pipeline-read-before-write pipeline "entry allocated while it is in use" FAULT=1
run pipeline-no-credit-bypass pipeline "request dispatched without a credit" FAULT=2
run pipeline-no-refusal-bypass pipeline "request dispatched after an earlier one was refused" FAULT=3 ENTRY_COUNT=2
run pipeline-no-lapse-guard pipeline "datagram accepted into an entry it does not own" FAULT=4

if [ $((passed + failed)) -eq 0 ]; then
  echo "no model run matched: ${only[*]}"
  failed=1
fi
echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
