#!/usr/bin/env bash
# Top-level testbench on the synthesized netlist
set -u -o pipefail

here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../.." && pwd)
build=$root/build/netlist_tb
netlist=$root/build/synth/ttc_top_tap_netlist.v
model=$root/build/model
label=short-orbit
jobs=2
extra=()

while [ $# -gt 0 ]; do
  case $1 in
    --build) build=$2; shift 2 ;;
    --netlist) netlist=$2; shift 2 ;;
    --model) model=$2; shift 2 ;;
    --case) label=$2; shift 2 ;;
    --jobs) jobs=$2; shift 2 ;;
    --) shift; extra=("$@"); break ;;
    *) echo "smoke.sh: unknown option $1" >&2; exit 2 ;;
  esac
done

command -v yosys-config >/dev/null || { echo "smoke.sh: yosys-config not found"; echo "0 passed, 1 failed"; exit 1; }
cells=$(yosys-config --datdir)/ecp5
for file in "$netlist" "$cells/common_sim.vh" "$cells/ccu2c_sim.vh" "$root/rtl/regbus_tap.sv"; do
  [ -f "$file" ] || { echo "smoke.sh: $file not found"; echo "0 passed, 1 failed"; exit 1; }
done
mkdir -p "$build"
build=$(cd "$build" && pwd)

# Give tb/run.sh a design folder with the netlist as ttc_top and the RTL tap
echo "== design folder $build/design: $(basename "$netlist") and rtl/regbus_tap.sv"
rm -rf "$build/design" "$build/sim"
mkdir -p "$build/design" "$build/sim/ecp5"
ln -s "$netlist" "$build/design/ttc_top.sv"
ln -s "$root/rtl/regbus_tap.sv" "$build/design/regbus_tap.sv"

# Give it a model folder with the project's models, the block RAM and pad
# cells of tests/netlist and Yosys's fabric cells from the installed tools
# The folder path keeps sim/ecp5 so that the models' lint waivers apply.
# The fabric cells come from the two files that cells_sim.v includes, since
# its DP16KD has no behaviour. TRELLIS_IO.sv comes first, because Verilator
# keeps the first definition of a module and common_sim.vh defines it again.
echo "== model folder $build/sim/ecp5: sim/ecp5, tests/netlist cells and the fabric cells of $cells"
for file in "$root"/sim/ecp5/*.sv "$root/sim/ecp5/ecp5_sim.vlt" "$here/TRELLIS_IO.sv" "$here/DP16KD.sv" \
            "$cells/common_sim.vh" "$cells/ccu2c_sim.vh"; do
  ln -s "$file" "$build/sim/ecp5/"
done
printf '`define NO_INCLUDES\n`include "common_sim.vh"\n`include "ccu2c_sim.vh"\n' > "$build/sim/ecp5/ecp5_cells.sv"
{ grep -v '^#' "$root/sim/ecp5/ecp5_sim.f"; echo TRELLIS_IO.sv; echo DP16KD.sv; echo ecp5_cells.sv; } > "$build/sim/ecp5/ecp5_sim.f"

# Run one case of the CI set on the netlist
bash "$root/tb/run.sh" --build "$build/tb" --model "$model" --rtl "$build/design" --prims "$build/sim/ecp5" \
  --set ci --only "$label" --jobs "$jobs" -- "${extra[@]}"
