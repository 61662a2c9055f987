# Netlist smoke test and four-state run

The card was synthesized at commit e0f1e79 as `make synth` does, and Yosys wrote two netlists from it. `flow/netlist.tcl` writes the card image from the JSON that nextpnr packs (32,168 cells). `flow/netlist_tap.tcl` repeats the synthesis with `regbus_tap` as a black box (42,212 cells, 16 of them DP16KD), because the testbench sets the card up through the tap and the card image has no register bank left to set.

The top-level testbench ran on the tap netlist without change. The first attempt on the card image built, but every register access failed (`register port: public signals not found`) and the case stopped after 200 us. A second problem was that Yosys's TRELLIS_IO decides its enable in an always block, which Verilator rejects at a top-level pin (`Unsupported: tristate in top-level IO`), and that Yosys's DP16KD has no behaviour. `tests/netlist` now has its own TRELLIS_IO for Verilator and a DP16KD for the 36-bit mapping that Yosys uses, with their own checks.

The four-state run at first ended at 40 us with bc_clk_mon stopped. The sequencer waits 1.31 ms for 64 good frequency windows before it starts PLL_TX, so the run was lengthened to 1,600 us.

| Run | Result | Time |
|---|---|---|
| `short-orbit`, RTL | PASS, ready at 2,408.674 us, 21,947 codes accepted, L 88.211 to 88.298 UI, spread 180.0 ps | 9 min build, 220 s run |
| `short-orbit`, tap netlist | PASS, the same figures and the same 33,605,198 evaluations | 54 min build on one core, 279 s run |
| `short-orbit`, tap netlist, `plant=codeword` | FAIL as it must: `front-end frame not a code word: link 2` | 265 s |
| four-state, card image, 1,600 us | PASS: `35 outputs known from 1.000 us and bc_clk_mon from 1314.578 us to 1600.000 us`, links from 1,505 to 1,510 us | 3.5 min build, 51 min run |
| four-state, `--plant`, 10 us | FAIL as it must: `UNKNOWN status_led[0] = x at 1.0000 us` | 3.5 min |
| `tests/netlist/cells.sh` | 3 passed, 0 failed, with cells_sim.v's DP16KD rejected | 18 s |

Not run or not checked: the other CI cases on the netlist, any case on the card image, the four-state run past 1.6 ms (calibration end, resets, clock loss, holdover), and any timing, since the cells have no delays. Yosys's TRELLIS_FF starts every flip-flop at its reset value, so the four-state run cannot find a flip-flop that depends on its power-up state.
