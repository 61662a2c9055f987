# Full-size place and route of 30e22cc

These runs are of commit 30e22cc: replies handed over apart from records,
BUFFER records folded per link, the tx, tx I/O and eth_tx resets copied into
a register per unit, the framers' space flags registered again beside the
request slice, the record unit and eth register decode registered, and
`flow/pnr.sh` with `--tmg-ripup` (nextpnr-ecp5 0.11.1, `--placer static
--router router2`, the Ethernet floorplan). `make synth` gave 39,090 LUT4,
6,258 CCU2C, 771 LUT-RAM blocks, 37,018 flip-flops and 72 DP16KD, packed into
61,270 logic cells (73% of the device). Seeds 1 to 4 ran side by side and
routed in 53 to 58 minutes each. No hold violation was reported, the sampler
tile check passed on every seed and `ecppack` packed seed 1.

| clock | required MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| tx_clk | 120.237 | 109.30 FAIL | 117.07 FAIL | 119.02 FAIL | 121.18 |
| eth_tx_clk | 125.000 | 98.30 FAIL | 103.86 FAIL | 102.08 FAIL | 107.40 FAIL |
| eth_rx_clk (`rgmii_rxc`) | 125.000 | 124.77 FAIL | 123.38 FAIL | 114.53 FAIL | 120.50 FAIL |
| rx_clk | 120.237 | 119.12 FAIL | 121.29 | 118.12 FAIL | 119.46 FAIL |
| ctrl_clk | 50.000 | 90.03 | 93.21 | 92.94 | 97.31 |
| hold/min-time violations | | 0 | 0 | 0 | 0 |

## Against the earlier RTL

eth_tx_clk had fallen on every seed from d5ea127 to 4cecd43. Both earlier
rows are with the same floorplan and router2, without `--tmg-ripup`.

| clock | RTL | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| eth_tx_clk | d5ea127 | 90.45 | 89.64 | 86.27 | 98.38 |
| eth_tx_clk | 4cecd43 | 79.99 | 81.18 | 84.61 | 86.06 |
| eth_tx_clk | 30e22cc | 98.30 | 103.86 | 102.08 | 107.40 |
| tx_clk | 4cecd43 | 88.57 | 84.97 | 82.77 | 78.63 |
| tx_clk | 30e22cc | 109.30 | 117.07 | 119.02 | 121.18 |
| rx_clk | 4cecd43 | 113.40 | 98.64 | 107.99 | 116.04 |
| rx_clk | 30e22cc | 119.12 | 121.29 | 118.12 | 119.46 |
| eth_rx_clk | 4cecd43 | 120.05 | 108.55 | 119.66 | 128.63 |
| eth_rx_clk | 30e22cc | 124.77 | 123.38 | 114.53 | 120.50 |

eth_tx_clk now exceeds the figures of d5ea127 on every seed and in its best
figure. tx_clk and rx_clk rose on every seed. eth_rx_clk, whose logic did not
change, fell on seeds 3 and 4 and rose on seeds 1 and 2.

## How it got there

The first layout of the new return-link RTL, with the reset copies and the
request space beside the slice but the old flow, gave eth_tx_clk 92.11,
91.00, 100.26 and 92.49 MHz and tx_clk 75.18 to 86.21 MHz. tx_clk was held by
the tx I/O reset, one synchronizer output driving the I/O cells of both sides
(12.8 ns across the die to `link_rx[8]`'s LSR), and on seed 3 by the request
slice's ready, because synthesis named the copy of the space flags after the
framers and the floorplan, which matched names only, left it outside the
Ethernet band. eth_tx_clk was held by the record unit's bank logic after the
orbit mark.

The second layout added the per-link tx I/O reset copies, the floorplan's
match on the source file and the record unit's registered entry. tx_clk rose
to 89.05, 105.89, 101.32 and 103.06 MHz, but eth_tx_clk gave 88.22, 87.50,
87.87 and 93.86 MHz, with worst paths in four different places (eth register
read multiplexer, link-sender enqueue, IP checksum). On each, single
connections of 3 to 7 tiles took 3 to 5.9 ns, detours that router2 leaves on
critical connections through congested regions. The same netlist routed
with `--tmg-ripup` gave the figures above, which are those of record.

A third layout added three more eth_tx changes (the register read word, the
link-sender full flag and the checksum term registered a cycle earlier). It
gave eth_tx_clk 86.63, 100.23, 105.22 and 97.81 MHz and tx_clk 113.30 to
121.40 MHz, below the d5ea127 figures on seeds 1 and 4, so those changes
were left out and 30e22cc is the second layout's RTL.

## Worst paths

`worst_paths.txt` lists the worst path of eth_tx_clk and tx_clk on each
seed. eth_tx_clk is held by the record unit (its reset copy through the byte
slice's ready into the bank logic, seeds 1 to 3, 9.6 to 10.2 ns) and on seed
4 by the IP offset into the eth register write enables (9.3 ns). tx_clk is
held by the crossing's sampler check (seeds 1 and 2) and by the request and
record slices' ready (seeds 3 and 4). rx_clk is held by the downlink
decoder's slot-message match on every seed (8.2 to 8.5 ns).

`placement.png` is seed 1 (Ethernet green, links 0 to 7 blue, links 8 to 15
orange, crossing red, downlink brown). `edge_clock_tree.txt` is the routed
clock tree of seed 1.

```
$glbnet$eth_tx_clk   98.30  125.00  125.000 FAIL
$glbnet$tx_clk      109.30  120.25  120.237 FAIL
hold/min-time violations: 0
check_pnr: 5 clocks, 4 failures
sampler tile: onu_clk I/O logic is an IDDRX2 sampler on ECLK1
TRELLIS_COMB: 61270/83640 73%   DP16KD: 72/208 34%
```
