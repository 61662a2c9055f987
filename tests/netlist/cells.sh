#!/usr/bin/env bash
# Checks of the netlist cell models
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=${1:-$root/build/netlist_cells}
mkdir -p "$build"
passed=0
failed=0

pass() { passed=$((passed + 1)); echo "PASS $1"; }
fail() { failed=$((failed + 1)); echo "FAIL $1"; }

for tool in iverilog vvp verilator yosys-config; do
  command -v $tool >/dev/null || { echo "cells.sh: $tool not found"; echo "0 passed, 1 failed"; exit 1; }
done
cells=$(yosys-config --datdir)/ecp5

# Judge one run from its log: the result line must be there and say PASS
judge() {
  local label=$1 log=$2 expect=$3
  if grep -q '^cells: PASS' "$log"; then result=pass; elif grep -q '^cells: FAIL' "$log"; then result=fail; else result=none; fi
  grep -E '^(FAIL|cells:)' "$log" | sed "s/^/   [$label] /"
  if [ "$result" = "$expect" ]; then pass "$label"; else fail "$label (result $result, expected $expect, log $log)"; fi
}

# Run the models of tests/netlist under Icarus
echo "== icarus: DP16KD.sv and TRELLIS_IO.sv"
if iverilog -g2012 -s tb_cells -o "$build/icarus.vvp" "$here/DP16KD.sv" "$here/TRELLIS_IO.sv" "$here/tb_cells.sv" \
     > "$build/icarus.build.log" 2>&1; then
  timeout 120 vvp -n "$build/icarus.vvp" > "$build/icarus.log" 2>&1
  judge "icarus models" "$build/icarus.log" pass
else
  fail "icarus models: build failed, log $build/icarus.build.log"
fi

# Run the same models under Verilator
echo "== verilator: DP16KD.sv and TRELLIS_IO.sv"
if verilator --binary --timing -Wno-fatal -Wno-lint -Wno-style -j 1 -Mdir "$build/verilator" -o tb_cells \
     "$here/DP16KD.sv" "$here/TRELLIS_IO.sv" "$here/tb_cells.sv" --top-module tb_cells \
     > "$build/verilator.build.log" 2>&1; then
  timeout 120 "$build/verilator/tb_cells" > "$build/verilator.log" 2>&1
  judge "verilator models" "$build/verilator.log" pass
else
  fail "verilator models: build failed, log $build/verilator.build.log"
fi

# Show that the checks fail on Yosys's library, whose DP16KD has no behaviour
echo "== icarus: $cells/cells_sim.v, expected to fail"
if iverilog -g2012 -DNO_INCLUDES -I"$cells" -s tb_cells -o "$build/library.vvp" "$cells/cells_sim.v" \
     "$here/tb_cells.sv" > "$build/library.build.log" 2>&1; then
  timeout 120 vvp -n "$build/library.vvp" > "$build/library.log" 2>&1
  judge "cells_sim.v rejected" "$build/library.log" fail
else
  fail "cells_sim.v rejected: build failed, log $build/library.build.log"
fi

echo "$passed passed, $failed failed"
[ $failed -eq 0 ]
