#!/bin/bash
# CI script checks on good and bad inputs
set -u
cd "$(dirname "$0")/.."
work=${1:-build/script_tests}
cases=tests/cases/ci
rm -rf "$work"
mkdir -p "$work"
passed=0
failed=0

expect() {
  local want=$1 name=$2
  shift 2
  "$@" > "$work/$name.out" 2>&1
  local got=$?
  if [ "$got" -eq "$want" ]; then
    passed=$((passed + 1))
    echo "  ok   exit $got: $name"
  else
    failed=$((failed + 1))
    echo "  FAIL exit $got, expected $want: $name (output in $work/$name.out)"
  fi
}

expect_text() {
  local name=$1 pattern=$2 file=$3
  if grep -qE "$pattern" "$file"; then
    passed=$((passed + 1))
    echo "  ok   $name"
  else
    failed=$((failed + 1))
    echo "  FAIL $name: no '$pattern' in $file"
  fi
}

replay() { cat "$1"; exit "$2"; }
export -f replay

# Gate the testbench result against known failures
echo "testbench gate"
gate() { python3 scripts/tb_gate.py $cases/gate_known.txt -- bash -c 'replay "$0" "$1"' "$@"; }
expect 0 gate_known_only gate $cases/gate_known_only.out 1
expect 1 gate_unexpected gate $cases/gate_unexpected.out 1
expect 1 gate_known_passes gate $cases/gate_known_passes.out 0
expect 1 gate_stopped gate $cases/gate_stopped.out 1
expect_text gate_stopped_not_passing "resets stopped after the first unexpected failure" "$work/gate_stopped.out"
if grep -q "listed as failing but passed" "$work/gate_stopped.out"; then
  failed=$((failed + 1)); echo "  FAIL gate_stopped: a stopped known failure was taken as passing"
fi
expect 2 gate_stopped_clean gate $cases/gate_stopped_clean.out 1
expect 2 gate_no_count gate $cases/gate_no_count.out 1

# Refuse a case list that repeats a label before anything runs, and pass the committed lists
echo "testbench case lists"
for set in ci release planted; do
  expect 0 cases_$set bash tb/run.sh --set $set --check-cases
done
expect 1 cases_repeated_label bash tb/run.sh --cases $cases/repeated_label.txt --check-cases
expect_text cases_repeated_named "label stalls-long is repeated in .* \(lines 2 and 4\)" "$work/cases_repeated_label.out"

# Point the full run at no RTL, so that a runner that misses the label stops before any build
expect 1 cases_repeated_run bash tb/run.sh --cases $cases/repeated_label.txt --build "$work/runner" --rtl "$work/no_rtl"
expect_text cases_repeated_run_refused "nothing run, since .* repeats a label" "$work/cases_repeated_run.out"
if [ -e "$work/runner" ]; then
  failed=$((failed + 1)); echo "  FAIL cases_repeated_run: the runner made its build folder before refusing the list"
fi

# Write Verilator coverage files from the point lists
coverage_file() {
  printf '# SystemC::Coverage-3\n'
  while read -r file line count kind; do
    kind=${kind:-line}
    printf "C '\001f\002%s\001l\002%s\001n\0022\001t\002%s\001page\002v_%s/check\001o\002block\001S\002%s\001h\002TOP.check' %s\n" \
      "$file" "$line" "$kind" "$kind" "$line" "$count"
  done < "$1"
}
echo "coverage report"
data=$work/coverage
mkdir -p "$data/good" "$data/low" "$data/missing" "$data/toggle"
coverage_file $cases/coverage/first.points > "$data/good/first.dat"
coverage_file $cases/coverage/second.points > "$data/good/second.dat"
coverage_file $cases/coverage/first.points > "$data/low/first.dat"
coverage_file $cases/coverage/second_low.points > "$data/low/second.dat"
coverage_file $cases/coverage/first.points > "$data/missing/first.dat"
coverage_file $cases/coverage/first.points > "$data/toggle/first.dat"
coverage_file $cases/coverage/toggle.points > "$data/toggle/second.dat"
report() {
  python3 scripts/coverage_report.py --cases $cases/coverage/cases.txt --root $cases/coverage \
    --data "$1" --output "$1/report.md"
}
expect 0 coverage_good report "$data/good"
expect_text coverage_good_total "RTL 3 of 3 lines, 100.0%" "$work/coverage_good.out"
expect_text coverage_good_models "sim/ecp5/PRIM.sv \| 1 \| 1 \| 0 \| 100.0%" "$data/good/report.md"
expect_text coverage_good_no_points "without any line coverage point: rtl/beta_pkg.sv" "$data/good/report.md"
expect 1 coverage_low report "$data/low"
expect_text coverage_low_gap "^ +7  +count <= count;" "$data/low/report.md"
expect 2 coverage_missing report "$data/missing"
expect 2 coverage_toggle report "$data/toggle"
expect 2 coverage_repeated_label python3 scripts/coverage_report.py --cases $cases/repeated_label.txt --root $cases/coverage \
  --data "$data/good" --output "$data/good/repeated.md"
expect_text coverage_repeated_named "repeated_label.txt:4: label stalls-long is repeated" "$work/coverage_repeated_label.out"
expect 2 coverage_unparsed python3 -c "import sys; sys.path.insert(0, 'scripts'); import coverage_report; coverage_report.parse_info('$cases/coverage/unparsed.info')"
expect 2 coverage_no_tool env PATH=/nonexistent "$(python3 -c "import sys; print(sys.executable)")" scripts/coverage_report.py --cases $cases/coverage/cases.txt \
  --root $cases/coverage --data "$data/good" --output "$data/good/report.md"

# Skip a unit testbench only when its fresh dependency list leaves out the faulty file
echo "planted-fault stage skip"
depend=$work/depend
mkdir -p "$depend"
printf '%s \\\n  %s %s\n' "$depend/Vunit.cpp:" "$PWD/rtl/busy_throttle.sv" "$PWD/rtl/link_pkg.sv" > "$depend/unit__ver.d"
touch -d '+1 hour' "$depend/unit__ver.d"
cp "$depend/unit__ver.d" "$depend/stale__ver.d"
touch -d '2000-01-01' "$depend/stale__ver.d"
skip() {
  python3 -c "
import subprocess, sys
sys.path.insert(0, 'scripts')
import planted_faults
files = subprocess.run(['git', 'ls-files'], capture_output=True, text=True).stdout.split()
reason = planted_faults.skip_reason({'file': sys.argv[1]}, 'unit', {'unit': sys.argv[2]}, files)
print(reason)
sys.exit(1 if reason else 0)" "$@"
}
expect 0 skip_reads_file skip rtl/busy_throttle.sv "$depend/unit__ver.d"
expect 1 skip_other_file skip rtl/regbank.sv "$depend/unit__ver.d"
expect 0 skip_stale_list skip rtl/regbank.sv "$depend/stale__ver.d"
expect 0 skip_no_list skip rtl/regbank.sv "$depend/none__ver.d"

# Lay out a flash image from stand-in bitstreams, and refuse each bad input
echo "flash image generator"
expect 0 flash_image_self_test python3 scripts/flash_image.py --self-test
expect_text flash_image_refusals "self-test: 8 passed, 0 failed" "$work/flash_image_self_test.out"
expect 1 flash_image_missing_input python3 scripts/flash_image.py --update "$work/none.bit" --update-id 1 \
  --golden "$work/none.bit" --golden-id 2 --output "$work/flash.bin"

# Run, resume and summarise the long run with a stand-in testbench
echo "long run"
trials=$work/long_run
long_run() {
  python3 scripts/long_run.py run --results "$trials" --trials "$1" --jobs 2 --first-seed 9 --real-every 0 \
    --binary $cases/long_run/trial.sh --real-binary $cases/long_run/trial.sh
}
expect 0 long_run_run long_run 3
expect_text long_run_pass "^status PASS" "$trials/00000.result"
expect_text long_run_fail "^failures trial latency x1" "$trials/00001.result"
expect_text long_run_crash "^failures no RESULT line, exit 139" "$trials/00002.result"
expect 0 long_run_resume long_run 3
expect_text long_run_resumed "3 already finished, 0 to run" "$work/long_run_resume.out"
summary() {
  python3 scripts/long_run.py summary --results "$trials" --trials "$1" --output "$work/long_run_$1.md"
}
expect 0 long_run_summary_good summary 1
expect_text long_run_histogram "^\| 88.20 to 88.22 \| 32 \|" "$work/long_run_1.md"
expect 1 long_run_summary_failed summary 3
expect_text long_run_failed_seed "^\| 1 \| 10 \| rx \| short \| trial latency x1 \|" "$work/long_run_3.md"
expect 1 long_run_summary_missing summary 4
expect_text long_run_missing "1 of the 4 trials have no result yet" "$work/long_run_4.md"

echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
