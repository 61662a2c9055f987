# Full-size place and route with router2 and the Ethernet floorplan

These runs are of the card with the flash decode, link start, sequencer,
latency monitor and scan count mends of runs/card_faults.md. The flow is
`flow/pnr.sh` (nextpnr-ecp5 0.11.1, `--placer static --router router2`,
`flow/floorplan.py` before placement), seeds 1 to 4 side by side on a machine
that a testbench run of 9 jobs also loaded.

## Why the flow changed

With router1, the default, routing of the RTL of fa07176 had not finished on
any seed after 80 minutes (runs/pnr-7). On the RTL of d5ea127 router2 without
a floorplan diverged on seed 1: overused wires rose from 28 at iteration 60
to 253 at iteration 647, and the run was stopped after 33 minutes. The
Ethernet unit was placed across the middle of the die, as before.
`flow/floorplan.py` keeps the Ethernet unit's logic cells in x 30 to 96, y 1
to 44, under the top banks and beside its RGMII pins (columns 71 to 89 of row
0), and leaves its block RAMs free. With it router2 converged on seeds 1 and 2
of d5ea127 in 120 and 84 iterations:

| clock | required MHz | d5ea127 seed 1 | d5ea127 seed 2 |
|---|---|---|---|
| tx_clk | 120.237 | 68.97 | 80.22 |
| eth_tx_clk | 125.000 | 90.45 | 89.64 |
| eth_rx_clk (`rgmii_rxc`) | 125.000 | 119.73 | 106.09 |
| rx_clk | 120.237 | 92.81 | 110.23 |
| ctrl_clk | 50.000 | 89.73 | 82.90 |
| hold/min-time violations | | 0 | 0 |

## Result on 4cecd43

The runs of record are of commit 4cecd43 (the RTL of ddf5593 plus the drain
on a PLL_TX unlock in RUN). `make synth` gave 36,997 LUT4, 6,066 CCU2C, 771
LUT-RAM blocks, 34,430 flip-flops and 88 DP16KD, packed into 58,669 logic
cells (70.1% of the device). All four seeds routed, in 62 to 87 router2
iterations and 14 to 16 minutes each. None meets tx_clk, eth_tx_clk or
rx_clk; eth_rx_clk is met on seed 4 only. No hold violation was reported, the
sampler tile check passed on every seed, and `ecppack` packed seed 1.

| clock | required MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| tx_clk | 120.237 | 88.57 FAIL | 84.97 FAIL | 82.77 FAIL | 78.63 FAIL |
| eth_tx_clk | 125.000 | 79.99 FAIL | 81.18 FAIL | 84.61 FAIL | 86.06 FAIL |
| eth_rx_clk (`rgmii_rxc`) | 125.000 | 120.05 FAIL | 108.55 FAIL | 119.66 FAIL | 128.63 |
| rx_clk | 120.237 | 113.40 FAIL | 98.64 FAIL | 107.99 FAIL | 116.04 FAIL |
| ctrl_clk | 50.000 | 94.54 | 90.56 | 86.39 | 90.51 |
| hold/min-time violations | | 0 | 0 | 0 | 0 |

The RTL of ddf5593 gave much the same on seeds 1 to 3 (tx_clk 82.05, 81.14
and 85.94 MHz, eth_tx_clk 82.10, 81.27 and 93.70 MHz, rx_clk 109.72, 115.29
and 120.74 MHz, no hold violation), and its seed 4 diverged in routing
(overused wires rising from 5 at iteration 132 to 1,002 at iteration 546,
stopped after 40 minutes). Its seed-to-seed spread is as large as the change.

The worst paths are mostly routing (7.0 to 12.2 ns of 8.8 to 12.7 ns):

| clock | seeds | worst path | logic, routing |
|---|---|---|---|
| tx_clk | 1, 3 | Ethernet request slice output, through the framers' request space, back to the slice's CE | 1.48 ns, 9.8 to 10.6 ns |
| tx_clk | 2, 4 | tx reset (`crossing.bc_align.request_sync.rst`) to the LSR of link 8's output I/O cell | 0.50 ns, 11.3 to 12.2 ns |
| eth_tx_clk | 1 | eth_tx reset to the CE of the link senders' enqueue | 1.29 ns, 11.21 ns |
| eth_tx_clk | 2 | history register decode to the monitor MAC register | 1.65 ns, 10.66 ns |
| eth_tx_clk | 3, 4 | record unit's sent flag to the IP transmit offset | 1.84 ns, 9.8 to 10.0 ns |
| eth_rx_clk | 1 to 3 | MAC event counters into the receive buffer's write address | 2.0 ns, 6.3 to 7.2 ns |
| rx_clk | 1 to 4 | the downlink decoder's slot-message start match | 1.5 to 1.8 ns, 7.0 to 8.7 ns |

The tx and eth_tx resets are synchronous nets with thousands of loads that
nextpnr leaves on general routing, and the request slice's ready is a
combinational round trip from the Ethernet unit to all 16 framers. Buffering
the resets on global or per-unit registered trees, registering the request
space next to the slice, and pipelining the downlink decoder's message match
and the Ethernet register decode are the next changes. They are RTL changes
of their own and were not made here.

The rx-to-tx paths of the crossing are 3.4 to 4.3 ns and the write-index
samplers' paths 1.1 to 1.6 ns on the four seeds, against 2.2 ns and 1.0 to
1.2 ns out of context in the clock-crossing table of the interface
specification; the table was not judged again against these figures.

`placement.png` is seed 1 (Ethernet green, links 0 to 7 blue, links 8 to 15
orange, crossing red, downlink brown, link block common logic purple, flash
updater pink). The Ethernet unit sits in its band and the right-side links
are in one region. `edge_clock_tree.txt` is the routed clock tree of seed 1.

```
check_pnr: 5 clocks, 4 failures
sampler tile: onu_clk I/O logic is an IDDRX2 sampler on ECLK1
  TRELLIS_COMB     58669 / 83640
  TRELLIS_FF       34430 / 83640
  DP16KD              88 / 208
```
