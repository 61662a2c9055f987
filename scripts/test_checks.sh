#!/bin/bash
# Each report check on good and bad inputs
set -u
cd "$(dirname "$0")/.."
cases=tests/cases/checks
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
passed=0
failed=0

expect() {
  local want=$1
  shift
  output=$("$@" 2>&1)
  local got=$?
  if [ "$got" -eq "$want" ]; then
    passed=$((passed + 1))
    echo "  ok   exit $got: ${*:2}"
  else
    failed=$((failed + 1))
    echo "  FAIL exit $got, expected $want: $*"
  fi
}

# Check that the last command gave its failure for the right reason
says() {
  if grep -qE "$1" <<< "$output"; then
    passed=$((passed + 1))
    echo "  ok   says '$1'"
  else
    failed=$((failed + 1))
    echo "  FAIL no '$1' in the output"
  fi
}

echo "report checks on good and bad inputs"
expect 0 python3 scripts/check_pnr.py --log $cases/pnr_good.log --report $cases/pnr_report.json
expect 1 python3 scripts/check_pnr.py --log $cases/pnr_hold.log --report $cases/pnr_report.json
says "hold/min-time violations: 2"
expect 1 python3 scripts/check_pnr.py --log $cases/pnr_setup.log --report $cases/pnr_report.json
says "tx_clk +110.00 +120.25 +120.237 FAIL"
expect 2 python3 scripts/check_pnr.py --log $cases/pnr_unrouted.log --report $cases/pnr_report.json
expect 2 python3 scripts/check_pnr.py --log $cases/missing.log --report $cases/pnr_report.json
expect 1 python3 scripts/check_pnr.py --log $cases/pnr_eased.log --report $cases/pnr_report.json
says "tx_clk: nextpnr's target 119.10 MHz is below the required 120.237 MHz"
expect 1 python3 scripts/check_pnr.py --log $cases/pnr_missing_clock.log --report $cases/pnr_report.json
says "eth_tx_clk: required at 125.000 MHz but missing from the timing report"
expect 1 python3 scripts/check_pnr.py --log $cases/pnr_unknown_clock.log --report $cases/pnr_report.json
says "no required frequency for link_clk"
expect 0 python3 scripts/check_pnr.py --log $cases/pnr_unit.log --report $cases/pnr_report.json --every-clock 160
expect 1 python3 scripts/check_pnr.py --log $cases/pnr_unit.log --report $cases/pnr_report.json --every-clock 166
says "clk: nextpnr's target 160.00 MHz is below the required 166.000 MHz"
expect 0 bash scripts/check_sampler_tile.sh $cases/sampler_tile_good.config
expect 1 bash scripts/check_sampler_tile.sh $cases/sampler_tile_no_gearbox.config
expect 2 bash scripts/check_sampler_tile.sh $cases/missing.config
expect 0 python3 scripts/check_synth.py $cases/synth_good.log
expect 1 python3 scripts/check_synth.py $cases/synth_latch.log
expect 2 python3 scripts/check_synth.py $cases/pnr_good.log
expect 0 python3 scripts/check_constraints.py --top rtl/ttc_top.sv --lpf constraints/ttc_top.lpf
sed '/"link_rx\[3\]" SITE/d' constraints/ttc_top.lpf > $work/bad.lpf
expect 1 python3 scripts/check_constraints.py --top rtl/ttc_top.sv --lpf $work/bad.lpf
sed 's#"X0/Y44/IOLOGICA"#"X0/Y41/IOLOGICA"#' rtl/ttc_top.sv > $work/bad_bel.sv
expect 1 python3 scripts/check_constraints.py --top $work/bad_bel.sv --lpf constraints/ttc_top.lpf
sed 's/"tx_clk" 120.24 MHz/"tx_clk" 119.1 MHz/' constraints/ttc_top.lpf > $work/eased.lpf
expect 1 python3 scripts/check_constraints.py --top rtl/ttc_top.sv --lpf $work/eased.lpf
says "FAIL clock net tx_clk: FREQUENCY 119.1 MHz, below the required 120.2370 MHz"
sed 's/"rx_clk" 120.24 MHz/"rx_clk" 120.23 MHz/' constraints/ttc_top.lpf > $work/rounded_down.lpf
expect 1 python3 scripts/check_constraints.py --top rtl/ttc_top.sv --lpf $work/rounded_down.lpf
says "FAIL clock net rx_clk: FREQUENCY 120.23 MHz, below the required 120.2370 MHz"
sed '/FREQUENCY NET "eth_tx_clk90"/d' constraints/ttc_top.lpf > $work/no_clock.lpf
expect 1 python3 scripts/check_constraints.py --top rtl/ttc_top.sv --lpf $work/no_clock.lpf
says "FAIL clock net eth_tx_clk90: no FREQUENCY"
echo "$passed passed, $failed failed"
[ "$failed" -eq 0 ]
