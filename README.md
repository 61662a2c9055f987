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
lost. A gigabit Ethernet port (RGMII) carries the register protocol, the
front-end slow control, the trigger history, the link statistics and a record
datagram per orbit, and a flash updater loads a new image into the update slot
of the configuration flash, with the golden image as the fallback.

The design is written in SystemVerilog and built with the open ECP5 tools
(Yosys with read_slang, nextpnr-ecp5, ecppack).

| document | contents |
|---|---|
| doc/specification.rst | frames, codes, scrambler, delineation, messages, busy, latency, resets, holdover, register protocol, error rates |
| doc/interface.rst | ports, registers, latency arithmetic, RGMII timing and clock crossings |
| doc/ethernet.rst | the modules of the Ethernet unit and the interfaces between them |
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
| constraints-check | every port placed on a bonded ball with its I/O standard, LVDS on true pads of the left and right banks, the phase sampler's I/O cell on the `onu_clk` ball, every clock constrained at or above its required frequency (doc/clocks.rst); the report checks are first shown to fail on bad inputs, among them a `tx_clk` at 119.1 MHz in the constraint file and in nextpnr's log |
| script-tests | the testbench gate, the testbench case lists (a repeated label is refused), the coverage report, the planted-fault skip, the flash image generator and the long run, each on good and bad inputs |
| model-test | the C++ reference model's unit tests (CTest) |
| prims-test | the primitive models' tests, Verilator and Icarus |
| unit-test | unit testbenches of the downlink unit, the link block and the Ethernet unit, and the test of the flash and dual-boot models |
| tb | the top-level Verilator testbench, CI set, held against `tests/cases/tb/known_failures.txt` |
| synth, pack | synth_ecp5 of the whole card and `nextpnr-ecp5 --pack-only` for LFE5U-85F CABGA756 |
| faults | the planted faults of `tests/cases/planted_faults.tsv`, each of which a check must catch |

Other targets run outside CI:

| command | what it does |
|---|---|
| `make model` | the Murphi models of the slow-control transaction protocol (about 15 minutes) |
| `make pnr SEED=n` | full-size place and route on one seed (router2, with the floorplan of `flow/floorplan.py`), with the timing summary (every clock judged against its required frequency), clock-tree report and placement picture |
| `make pnr-seeds` | seeds 1 to 4 side by side |
| `make coverage` | line coverage of the RTL from the CI set, per file and in total, in `build/coverage/report.md`; the primitive models are listed but not counted |
| `make four-state` | Icarus four-state run of the synthesized card netlist for 1.6 ms after reset, failing on any unknown output; a planted uninitialised register is shown to fail first (about an hour) |
| `make netlist-smoke` | the top-level testbench's `short-orbit` case on a synthesized netlist that keeps the register tap (about an hour to build on one core) |
| `make flash-image` | golden and update builds of the card (GOLDEN=1 and 0, IMAGE_ID from `GOLDEN_ID` and `UPDATE_ID`), each placed and routed on one core, side by side, and the 16 MiB flash image in `build/flash_image/flash.bin` (about 15 minutes per build, runs/flash_image.md) |
| `make long-run TRIALS=n` | n trials of the long reset and clock-loss run, `JOBS` at a time (15 unless given), each on a new image with one disturbance, resumed from its results in `build/long_run/trials`; the summary goes into `runs/long_run.md` (tb/README.rst) |
| `make unit-timing UNIT=ttc_links` | out-of-context place and route of one unit (`return_link_unit` or `ttc_links`) at 160 MHz on seeds 1 to 3 (runs/unit_timing.md) |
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

From a clean clone of 1ed649b, on 4 cores of an otherwise quiet machine,
`.ci/run` passed every stage in about 19 minutes: lint, constraints (31
checks), script tests (45), model tests, primitive tests (67), unit tests,
synthesis (294 s), pack, the planted faults (3 of 3 caught) and the top-level
testbench (37 scenarios in 1,099 s). A clean clone of ddf5593 took about 27
minutes on a machine that a release-set run and four place-and-route runs
also loaded (runs/ci_time.md has earlier figures).

## Targets

Targets are the customer's and are never eased. Each figure names the run and
commit that produced it. The full-size runs, the release set and the coverage
are of commit 30e22cc (the RTL of record): 64 of the 66 release cases passed,
with L 88.100 to 88.406 UI and at most 202 ps across links, and the two that
failed fail as on 4cecd43. Rows that name 4cecd43 were not measured again.

| target | required | measured | run, commit |
|---|---|---|---|
| pin-to-pin latency L | one value, at most 200 ns (96 UI) | 88.100 to 88.406 UI (183.2 to 183.8 ns) over the release set; 88.092 to 88.414 UI over 117 long-run trials of fa07176 | release set, commit 4cecd43 (runs/release_set.md); runs/long_run.md |
| latency spread across 16 links | within 1 UI (2.079 ns) | at most 202 ps in one BX | release set, 4cecd43 |
| latency after every reset, clock loss and image load | identical | one L through rx, tx, ctrl and repeated resets, 26 clock losses covering the 24 half-UI positions of the BX, losses of 200 ns to 20 us in RUN and in CAL, a reconfiguration and power cuts during a field load | release set, 4cecd43; runs/card_faults.md |
| 10,000 resets and clock losses | one latency value | not met: 117 trials of the short set ran on fa07176 (before the mends of runs/card_faults.md), all passed, L 88.092 to 88.414 UI; none on 4cecd43 | runs/long_run.md |
| triggers | every BX on all 16 links, no accepted trigger lost | met in every passing case of the CI and release sets, including full orbits (`steady-full`), return-link drift and the shortest tracking interval | release set and CI, 4cecd43 |
| every clock met, hold too | committed seed and one of three others, all four reported | not met: tx_clk 109.3 to 121.2 MHz (met on seed 4), eth_tx_clk 98.3 to 107.4 MHz, eth_rx_clk 114.5 to 124.8 MHz, rx_clk 118.1 to 121.3 MHz (met on seed 2), ctrl_clk met, no hold violation, on seeds 1 to 4; eth_tx_clk above the d5ea127 figures on every seed | runs/pnr-9, commit 30e22cc |
| 36 LVDS pairs, 17 outputs | the board's pairs | 36 pairs; the tx phase sampler is the `onu_clk` pad's I/O cell, checked in every routed seed | runs/lvds_pairs.md; runs/pnr-8 |
| Ethernet budget | worst case within the gigabit line, with margin | 53.8 MB/s on the wire (43.0%), margin 57% | doc/register_protocol.rst (Byte-rate limiter and Ethernet budget) |
| limited reply bytes (R6) | within LIMIT_RATE x T + 3,076 over every window | worst excess -0.8 bytes; 9,084 to 10,934 bytes per 200 us window against 13,076, with one-request and 120-request datagrams; RX_DROP_COUNT +1,601 under the flood | `saturation`, 4cecd43 |
| one front-end flooded (R7) | retry answers, no lost or repeated write, other links unaffected | 98 QUEUE_FULL answers sent again, no lost or repeated write, other links answered within 85.9 us | `flood-link0`, 4cecd43 |
| Ethernet stall at full trigger rate (R9b) | records dropped and counted, busy never raised by them | passed: every front-end sends BUFFER messages back to back while a code passes in every BX; RECORD_LOST_COUNT 36,735 after the eth_tx reset, no link record dropped, no code rejected without a busy that excuses it | `eth-stall`, 4cecd43 |
| register access in each domain's reset and clock loss (R9c) | a timed-out access never runs later | passed: rx, tx and ctrl resets and a clock loss; accesses in them end TIMEOUT and do not run later | `access-resets`, 4cecd43 |
| field load | a load that fails at any point leaves a card that boots; no reconfiguration without a verified image; reachable from the host | power cuts during erase and programming boot the golden image and the load can be repeated; a one-bit error is refused at verify; RECONFIGURE without verify refused; ctrl resets during programming recover; the whole load through the register protocol (PROGRAMN 999.2 us after RECONFIGURE, IMAGE_ID 0x52540001 after it); 10 release cases and 2 CI cases passed | release set and CI, 4cecd43; runs/field_load.md |
| front-end slow control at every link start | a reply completes only its own request; no LINK_ERROR_COUNT from a front-end that follows the rules | met: every OK FE_READ returned the front-end's own value, LINK_ERROR_COUNT 0 on every link after bring-up, three tx resets and a return from holdover, one SYNC per link start at 544 and 3,564 BX | `link-start-544`, `link-start-3564`, 4cecd43 |
| slow control while a front-end fills its return channel (E1) | every read OK within the round trip, LINK_ERROR_COUNT 0, no record dropped, at any tracking interval | met: at the default tracking interval with link 5 flooding BUFFER messages, 27 reads OK, worst round trip 6.05 us, 4,630 of 4,630 BUFFER records summarized, RECORD_DROP_COUNT and LINK_ERROR_COUNT 0; the three cases fail on 4cecd43 | `return-flood` and the release cases `return-flood-long`, `return-flood-all`; runs/card_faults.md |
| tracking interval | default of at most 2% of the return channel | 4,096 frames by default, 1.03% (1.27% at most) | doc/specification.rst (Drift and the tracking interval) |
| timing margin | link block and return-link unit at 160 MHz or more out of context; 10% on tx_clk and rx_clk at full size | return-link unit 188.1 to 195.0 MHz and link block 147.7 to 162.0 MHz out of context (an earlier RTL); full size not met | runs/unit_timing.md; runs/pnr-8 |
| testbench line coverage | 90% | 95.7% (5,493 of 5,740 RTL lines) over the CI set | `make coverage`, commit 30e22cc |
| error rates | from the model | doc/error_rates.rst, all model checks pass | `ttcmodel rates --seed 1`, commit 6187143 |
| slow-control protocol | model-checked | `make model`: 26 passed, 0 failed, with the SYNC's own sequence number and late replies | commit 6076aba |

## Known issues

Missed targets and failing tests:

- Every clock is not met at full size. On commit 30e22cc (runs/pnr-9)
  tx_clk reached 109.3 to 121.2 MHz against 120.24 (met on seed 4),
  eth_tx_clk 98.3 to 107.4 MHz against 125, eth_rx_clk 114.5 to 124.8 MHz and
  rx_clk 118.1 to 121.3 MHz (met on seed 2), with no hold violation, all four
  seeds routed. The worst paths are the record unit's reset copy through its
  byte slice into the bank logic and the IP offset into the eth register
  write enables (eth_tx_clk), the crossing's sampler check and the request and
  record slices' ready (tx_clk), and the downlink decoder's slot-message match
  (rx_clk). eth_rx_clk, whose logic did not change, fell on seeds 3 and 4
  against 4cecd43 (114.5 against 119.7, 120.5 against 128.6) and rose on
  seeds 1 and 2. Routing with `--tmg-ripup` takes about 55 minutes per seed
  instead of about 20. Three further eth_tx changes (the register read word,
  the link-sender full flag and the checksum term registered a cycle earlier)
  were laid out once and lowered eth_tx_clk on seeds 1 and 4, so they are not
  in the RTL. The 10% margin on tx_clk and rx_clk is not met either. No ECO
  scripts or patches exist; every figure is from a full place and route.
- The link block alone reaches 160.4 and 162.0 MHz out of context on seeds 1
  and 2 but 147.7 MHz on seed 3, below the 160 MHz aimed at (the RTL of an
  earlier commit, runs/unit_timing.md). The return-link
  unit meets it on all three seeds (188.1 to 195.0 MHz).
- The long run of 10,000 resets and clock losses has not been run in full,
  and not at all on 4cecd43. The first 117 trials of the short set ran on
  fa07176 and passed (runs/long_run.md). A trial costs about 49 s of processor
  time on a quiet machine with two waits shortened through parameters of
  `ttc_top` (`PRESENT_WINDOWS` 2 instead of 64 frequency windows,
  `BC_MEASURE_BX` 16 instead of 256 BX per bunch clock step) and a PLL lock of
  2 us, so 10,000 trials need about nine hours on 15 cores. Every 499th trial
  runs at the real figures and the data-sheet lock of 15 ms and costs about 70
  minutes.
- The long run was not repeated on 30e22cc.
- Two release cases fail on 30e22cc, as on 4cecd43 (runs/release_set.md) and
  d5ea127. `resets-all` asks the resets scenario for an eth domain reset,
  which the scenario cannot make, after its rx, tx and ctrl resets passed;
  the eth_rx and eth_tx resets run in the CI case `ethernet` instead.
  `return-links-long` reaches RUN but reads busy at every check of its
  bring-up until its 4,000 us limit, with front-end busy bursts from 10 us
  on; the cause was not analysed.
- Seed 4 of the link unit test fails and is listed in `tests/unit/links/run.sh`,
  which requires it to keep failing. With about 400 ps of transition jitter
  (zones of about 34 taps) and 20 ps/us of drift, a sweep sees the soft zone
  late in the gap frames, and frames were corrected on two links. The
  specification covers zones of up to 12 taps (about 240 ps of peak-to-peak
  jitter).
- CI takes about 19 minutes on 4 cores of a quiet machine, within the 20
  aimed at, but about 27 on a loaded one: the Ethernet cases (`ethernet`,
  `protocol-a`, `protocol-b`) and the field-load cases add about 2,500
  core-seconds to the top-level set.
- The netlist smoke test and the four-state run were not run on this commit.
  The project's DP16KD model in `tests/netlist` handles only 36-bit ports in
  NOREG mode, and the history (2-bit write, 1-bit read ports) and the request
  queues (4096 x 4) use other shapes, so neither netlist run builds until the
  model is extended. The four-state run ends inside the 10 ms PHY reset, so it
  would not cover the Ethernet outputs either.

Findings open from the review (doc/design_review.rst):

- F3: only an image that fails to configure falls back to the golden image.
  An update image with a good CRC whose Ethernet does not work on the board
  loads after every reconfiguration and power cycle, and no host can reach
  its updater. The fix proposed is a trial start with a confirm write, not
  built.
- E7: the netlist runs, as above.
- The misframed TRACK is fixed while a link follows its schedule; one can
  still be taken while a link takes up a new schedule (review row I2), and
  frequent misframes can keep a link from taking one up.

Parts not built:

- The field upgrade (wide mode and PRBS31 checkers).
- A trial start of an update image with a confirm write (F3 above).

Deviations and weaknesses found:

- The links drain from the moment the sequencer sees PLL_TX unlocked in RUN,
  which in the project's PLL model is within four reference periods of a
  stop, so that the links are quiet before PLL_TX moves onto a clock that
  comes back. A real PLL_TX whose lock output falls later than about 100 ns
  after a stop would let a loss of about 200 ns cut frames again; the data
  sheet's figure was not checked.
- The rx-side checks of the latency monitor count only if the rx domain is
  still seen out of reset one cycle later. That covers a skew of one cycle
  between the rx reset's synchronizer and the write-index samplers, argued
  from their two-flop paths, not shown under metastability.
- A request that falls due while the link block does not take requests ends
  TIMEOUT although it was never sent, where UNAVAILABLE would be more exact.
  It is executed at most once, as the specification requires.
- If the crossing locked more than one orbit after a tx release (downlink not
  yet in SYNC), BX 0 would move while the link block takes requests, and a
  request on the line then could meet the TIMING message. Not seen, and not
  tested.

- The device is fuller than planned: 39,090 LUT4, 6,258 CCU2C and 771 LUT-RAM
  blocks pack into 61,270 logic cells (73% of the LFE5U-85F, commit 30e22cc)
  against the 58% of the plan, with 37,018 flip-flops and 72 DP16KD. The
  per-link BUFFER groups and reply buffers added about 2,000 LUT4 and 2,400
  flip-flops and freed 16 DP16KD. About 7,700 LUT4 of the growth is
  link-block register logic that synthesis folded away while the register
  bus was idle. The Ethernet unit alone is about 9,600 LUT4.
- `QUEUE_LEVEL` does not count the ACK record that a link offers for
  hand-over, as the register map says; a record stalled there reads one low.
- The per-unit reset copies are set only by an edge of their synchronizer's
  output, so a two-state simulation that holds a reset from time 0 leaves them
  clear until the first clock edge. On the device the flops start set.
- nextpnr 0.11.1 aborts routing on any DCSC, so the PLL_TX reference is
  switched by a fabric select into a DCCA, which behaves like the DCSC's
  non-glitchless mode.
- nextpnr refuses an IDDRX2F on the `onu_clk` pad that also feeds the clock
  network, so the top level instantiates the tx phase sampler as the packed
  I/O cell (IOLOGIC) of that pad, with the settings nextpnr's packer would
  give it. The cell's names follow nextpnr 0.11.1; every full-size run checks
  the routed tile's settings (`scripts/check_sampler_tile.sh`). The
  arrangement has not been tried on a device.
- The RGMII input timing assumes a PHY that delays its receive clock
  (RGMII-ID) and adds no transmit delay, set by its straps, since the card
  has no MDIO master. The PHY's setup, hold and skew figures in the budget are
  assumed, and the order of the two nibbles in the IDDRX1F model is the
  project's choice, to be checked first at board bring-up.
- One tx divider drives all tx logic and both sides' I/O cells, so every
  left-to-right path is timed. The far side's SCLK to ECLK transfer in the I/O
  cells and the left-to-right edge-clock skew are not timed by nextpnr, so
  they are assumed figures.
- The divider decision's nominal phase (21 PLL steps) comes from the
  simulation models and must be re-derived from routed delays.
- The register protocol engine takes one datagram at a time and keeps a cache
  entry busy until its reply has left, both stricter than the Murphi pipeline
  model, which was not run again for the engine as built.
- The reply to a SOFT_RESET of an eth domain and to RECONFIGURE can be lost if
  the limiter or a long datagram holds it past the 200 us or 1 ms delay; the
  specification shows that the host's repeat is then harmless.
- The testbench's simulated card is one build whichever image the dual-boot
  model loads, so IMAGE_ID cannot change in simulation; the flash cases check
  the model's choice. The reconfiguration model holds `reset_n` low, and the
  PLL models keep their lock through it.
- The installed Trellis ecpmulti places a golden image and its jump command
  only among two or more other images and chains the next-image addresses, so
  `make flash-image` lays out the flash with `scripts/flash_image.py` from
  ecppack bitstreams with a next-image address of 0. The layout follows
  Lattice's technical note *LatticeECP3, LatticeECP2/M, ECP5 and ECP5-5G Dual
  Boot and Multiple Boot Feature*; the ECP5 sysCONFIG usage guide was not
  available to check it against.
- The testbench excuses a scan or a loss of SYNC of a return link only from a
  disturbance that it made, until 162.6 us after it ends (tb/README.rst).
  Reads of `LINK_SCANNING` and `LINK_SYNC` do not run in the resets,
  clock-loss, downlink-loss and trial scenarios, where only lost codes and
  acknowledges show a dropped link.
- After a stop of five BX or more, the line check judges a link only from the
  first of the 16 code words that give its new frame grid. The specification
  does not yet say how a link restarts or what it may send first.
- The return aligner tracks the eye by sweeping to the transition zone inside
  tracking gaps, not by single-tap steps around the centre as the architecture
  planned (review row S5). The card learns of a busy raised in a gap up to
  40 BX late, so a front-end must accept codes for 48 BX after it raises busy.
- The field upgrade's wide mode has no syndrome for the sweeps and for
  recognising a TRACK (review row G5).
- The planted case `plant-bound` of the testbench's planted set cannot fire on
  the present design. The planted set is run by hand, not in CI.
- A receiver that drops an errored message waits for an idle byte, and a zero
  byte inside the dropped body counts as idle, so it can lose the next message
  too.
