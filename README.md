# narmada-ttc

narmada-ttc is the FPGA image of a 16-link trigger and timing concentrator on a
Lattice ECP5-85F (LFE5U-85F, speed grade 8, CABGA756). The card takes its own
time slot from the central trigger stream that an optical network unit (ONU)
delivers as a recovered 240.47 MHz clock and two 480.95 Mb/s lanes. It rebuilds
the 40.08 MHz bunch clock and the bunch and orbit counters, decodes triggers, and
sends one Hamming-protected, scrambled 12-bit frame per bunch crossing (BX) to
each of 16 front-end links at one fixed pin-to-pin latency L = 88 UI (183 ns).
Sixteen return links bring busy, heartbeat acknowledges, buffer status and
slow-control replies. The card throttles triggers on busy, reports upstream on
one pair, and holds over on its local oscillator when the recovered clock is
lost.

The design is written in SystemVerilog and built with the open ECP5 tools
(Yosys with read_slang, nextpnr-ecp5, ecppack).

| document | contents |
|---|---|
| doc/specification.rst | frames, codes, scrambler, delineation, messages, busy, latency, resets, holdover, register protocol, error rates |
| doc/interface.rst | ports, registers, latency arithmetic and clock crossings |
| doc/clocks.rst | clock and reset plan |
| doc/pin_plan.rst | pin and bank plan |
| doc/design_review.rst | review findings with the test or run that covers each |
| sim/ecp5/README.rst | the behavioural models of the ECP5 primitives and where their behaviour comes from |
| tb/README.rst | the top-level testbench |
| runs/ | records of the runs that decided something |

## Build and test

The test command is `make ci`. CI runs it through `.ci/run`, which installs the
Debian packages it needs, checks that the FPGA tools of the machine are on the
path, and runs with an empty home folder. Keep `build/` as a link to a folder
under `/var/cache` so that tool outputs stay out of the checkout.

| stage of `make ci` | what it does |
|---|---|
| lint | Verilator `--lint-only -Wall` and Yosys read_slang of the whole top level |
| constraints-check | every port placed on a bonded ball with its I/O standard, LVDS on true pads of the left and right banks, every clock with a frequency; the report checks are first shown to fail on bad inputs |
| script-tests | the testbench gate, the coverage report and the planted-fault skip, each on good and bad inputs |
| model-test | the C++ reference model's unit tests (CTest) |
| prims-test | the primitive models' tests, Verilator and Icarus |
| unit-test | unit testbenches of the downlink unit and the link block |
| tb | the top-level Verilator testbench, CI set, held against `tests/cases/tb/known_failures.txt` |
| synth, pack | synth_ecp5 of the whole card and `nextpnr-ecp5 --pack-only` for LFE5U-85F CABGA756 |
| faults | the planted faults of `tests/cases/planted_faults.tsv`, each of which a check must catch |

Other targets run outside CI:

| command | what it does |
|---|---|
| `make model` | the Murphi models of the slow-control transaction protocol (about 15 minutes) |
| `make pnr SEED=n` | full-size place and route on one seed, with the timing summary, clock-tree report and placement picture |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make coverage` | line coverage of the RTL from the CI set, per file and in total, in `build/coverage/report.md`; the primitive models are listed but not counted |
| `make four-state` | Icarus four-state run of the synthesized card netlist for 1.6 ms after reset, failing on any unknown output; a planted uninitialised register is shown to fail first (about an hour) |
| `make netlist-smoke` | the top-level testbench's `short-orbit` case on a synthesized netlist that keeps the register tap (about an hour to build on one core) |
| `bash tb/run.sh --set release` | the longer testbench set |
| `bash tb/run.sh --set planted` | the testbench's own planted cases, each of which must make its check fire |
| `ttcmodel rates --seed 1 --budget 240 --output doc/error_rates.rst` | regenerates the error-rate figures |

`make ci` runs its stages side by side on 4 cores, each into
`build/ci/<stage>.log`. It prints a line as each stage starts and ends, with the
end of the log of a stage that fails, and closes with `ci: N passed, N failed`.
The planted-fault rows run two at a time and reuse the clean reference model. A
row's top-level testbench stops at the first failure of a case not in
`known_failures.txt`. A unit testbench is skipped for a row when the clean
build's Verilator dependency list does not name the faulty file, because it
would compile the same sources as the clean run.

From a clean clone of d38e430 with the present Makefile and scripts, on 4
cores of a loaded machine, `.ci/run` took 22.6 minutes, against 75 minutes when
the stages ran one after another (runs/ci_time.md). The run uses 85
core-minutes, so the 20 minutes aimed at needs a fifth core or a quiet machine:
from a clean clone of 16bedc3 on this machine with little else running it took
12.8 minutes.

## Targets

Targets are the customer's and are never eased. Each figure names the run and
commit that produced it.

| target | required | measured | run, commit |
|---|---|---|---|
| pin-to-pin latency L | one value, at most 200 ns (96 UI) | 88.162 to 88.367 UI (183.3 to 183.8 ns) in every CI case that reaches traffic | `make ci`, commit f960f6c |
| latency spread across 16 links | within 1 UI (2.079 ns) | at most 199 ps in one BX | same |
| latency after every reset and clock loss | identical | 88.195 to 88.284 UI after the rx, tx and ctrl resets (`resets`), 88.16 to 88.39 UI after two clock losses on each of seeds 105, 205, 305 and 405; the links drain before every stop, so no frame is cut | runs/drain.md |
| triggers | every BX on all 16 links, no accepted trigger lost | met in every CI case but `sequence`, whose 20 ps/us drift case does not finish bring-up (not met) | same |
| every clock met, hold too | committed seed and one of three others | met on all four seeds: tx_clk 148.61 MHz on seed 1 (120.25 required), 142.13 to 148.17 on seeds 2 to 4; rx_clk 147.54 to 154.61; no hold violation | runs/pnr-4, commit f960f6c |
| 10,000 resets and clock losses | one latency value | not run; clock loss at all 24 half-UI positions of the BX and a tx delay sweep over one tx_eclk period give one L (88.15 to 88.41 UI) | runs/clock_loss.md, runs/sweep.md |
| netlist smoke test | passes on the synthesized netlist | `short-orbit` passes on the netlist with the register tap kept, with the same L (88.211 to 88.298 UI) and the same evaluation count as on the RTL | runs/netlist.md, commit e0f1e79 |
| four-state run (Icarus) | no unknown control output after reset | 35 outputs known from 1 us to 1.6 ms after reset, `bc_clk_mon` from 1,314.6 us, links running from 1,510 us | runs/netlist.md, commit e0f1e79 |
| testbench line coverage | 90% | 89.0% of RTL lines (2,249 of 2,527), not met | `make coverage`, commit d38e430 (runs/ci_time.md gives the method) |
| error rates | from the model | doc/error_rates.rst, all 26 model checks pass | `ttcmodel rates --seed 1`, commit 6187143 |
| slow-control protocol | model-checked | `make model`: 23 passed, 0 failed | runs/murphi.md |

## Known issues

Missed targets and failing tests:

- `sequence` (CI set) fails: with return-link drift of 20 ps/us reversing every
  100 us the tracker cannot follow and bring-up does not finish in 4 ms, so its
  stall, error, return-link, timing-settings and downlink-loss steps do not run.
  The cause is in the aligner: a scan dwells 256 frames on each of 128 taps
  (about 870 us), in which the eye moves by more than a UI, and TRACK_INTERVAL
  counts units of 1,024 tx_clk cycles, so the case's 2000 means about 17 ms and
  tracking never runs during it. The interface document gives TRACK_INTERVAL no
  unit. The same case at 2 ps/us (`sequence-slow`) passes every step. Physical
  drift is far slower, but the case stays in as written.
- tx_clk closes at 142 to 149 MHz on the four seeds of runs/pnr-4 with the
  device a third full. The link block alone reaches only 123 MHz out of
  context, short of the third faster than 120 MHz that a unit alone should
  leave, limited by the return aligner's eye tracker (also the worst path at
  full size) and a request-queue counter. The Ethernet, history and flash units
  will fill the device towards 58%.
- The register bus is idle in the full card's synthesis, so register-dependent
  paths (per-link statistics, slow-control request queues, record buffers) are
  constant-folded and not timed at full size.
- Line coverage of the CI set is 89.0%, under the 90% target. The eye tracker's
  probing and parking in the return aligner are never reached in the CI set,
  nor the sub-time-frame settings change and COMMAND messages of the downlink
  decoder, the register bus time-outs, the sequencer's lock-loss paths or the
  slow-control requests of the link framers (which wait for the Ethernet unit).
- The 10,000-reset and clock-loss run of the release is not built or run.
- The netlist smoke test runs on a netlist that keeps the register tap, since
  the card image has no register bank left until the Ethernet unit exists, and
  only the `short-orbit` case was run on it. The four-state run stops at 1.6 ms,
  before calibration ends, so resets, clock loss and holdover are not covered,
  and Yosys's flip-flop model starts at the reset value, so logic that depends
  on power-up state cannot be found. The crossing's LUT RAM has an unknown
  initial value in the netlist, which reached no output in these runs. Neither
  run has timing. Both use the project's own models of DP16KD and, for
  Verilator, TRELLIS_IO (tests/netlist), because Yosys's library gives DP16KD no
  behaviour and Verilator rejects its TRELLIS_IO at a top-level pin.

Parts not built:

- The Ethernet MAC with the register-protocol engine and reply cache, the
  trigger history and the configuration flash updater. Their ports are at the
  top level, driven idle, and `reconfig_n` is released. The review rows R6, R7
  and R9b and the protocol cases in `tests/cases/protocol` wait for them.
- The field upgrade (wide mode and PRBS31 checkers).

Deviations and weaknesses found:

- nextpnr 0.11.1 aborts routing on any DCSC, so the PLL_TX reference is
  switched by a fabric select into a DCCA, which behaves like the DCSC's
  non-glitchless mode.
- nextpnr refuses an IDDRX2F on the `onu_clk` pad that also feeds the clock
  network, so the tx phase sampler takes a board loopback copy of the ONU clock
  on `onu_clk_loop`. That makes 37 LVDS pairs instead of 36, and the latency at
  the pins then depends on the matching of the two board traces.
- One tx divider drives all tx logic and both sides' I/O cells, so every
  left-to-right path is timed. The far side's SCLK to ECLK transfer in the I/O
  cells and the left-to-right edge-clock skew are not timed by nextpnr (it
  models every bank's ECLK1 at the same delay), so they are assumed figures.
- The divider decision's nominal phase (21 PLL steps) comes from the
  simulation models and must be re-derived from routed delays.
- No block RAM is used yet: with the Ethernet ports tied off, synthesis removes
  the link queues and record buffers.
- The gearing models' ALIGNWD and latency behaviour could not be confirmed from
  the stored copy of the high-speed I/O technical note, and follows Lattice's
  published simulation library where the note was not available.
- A receiver that drops an errored message waits for an idle byte, and a zero
  byte inside the dropped body counts as idle, so it can lose the next message
  too.
- The top-level simulation runs at about 25 to 30 us of simulated time per
  second, and every bring-up needs 2 to 4 ms, so the CI testbench takes about
  8 minutes on 4 cores.
- The installed Trellis ecpmulti cannot build a golden image, so the factory
  flash image with its jump command needs another tool.
- The testbench's busy and acknowledge excuses for a link that the card drops
  on its own (scan, probe, loss of SYNC) rely on reads of `LINK_SCANNING` and
  `LINK_SYNC` about once per microsecond, widened to the read before, so they
  trust the card's own registers. They do not run in the resets, clock-loss and
  downlink-loss scenarios.
- After a stop of five BX or more, the line check judges a link only from the
  first of the 16 code words that give its new frame grid. Every start sends
  about five BX off the final grid, on `upstream_tx` as scrambled frames. The
  specification does not yet say how a link restarts or what it may send first.
- The link unit test's drift run excuses a lost message by the heartbeat
  frame's busy bit and the card-wide busy, which is coarse, and all its links
  reverse together.
- The specification gives no scan time and no bound on busy time while
  tracking, and does not define "link busy" in the REPORT busy mask.
- The planted case `plant-bound` of the testbench's planted set cannot fire on
  the present design, whose worst reaction to a front-end busy is 0.00 BX. The
  planted set is run by hand, not in CI.
- CI takes 22.6 minutes on 4 cores of a loaded machine, over the 20 aimed at
  (12.8 minutes on a quiet one).
- The top-level testbench checks the rejected-code counter only through the
  upstream busy bit, and HB_MISMATCH_COUNT only for staying at zero.
