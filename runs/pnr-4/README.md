# Full-size place and route with the busy merge split by side

This run is of the RTL committed as "Split the busy merge by side" (the RTL of
runs/pnr-3 with the link block, throttle, upstream framer and downlink decoder
changes below). It was synthesized with `make synth` (17,959 LUT4 and 11,535
flip-flops, the same counts as CI's synthesis of that commit) and placed and
routed with `flow/pnr.sh` on seeds 1 to 4, with the same tools and settings as
runs/pnr-3.

## Causes and fixes

The worst tx_clk path of runs/pnr-2 and runs/pnr-3 was the busy merge of the 16
return-link units, which synthesis had flattened into one chain of five LUTs
from link 15 across the die to the throttle. Each side (links 0 to 7, 8 to 15)
now merges its enabled links into a flop of its own, and the card busy combines
the two side flops with the card-wide conditions. This keeps the number of
flops on the busy path at four, and the busy budget is derived in the interface
document. The next worst paths were fan-outs from single flops to all 16 units
(the restart and tracking interval, the strobe, BC0, trigger index and TIMING
symbol), which are now registered once per side and kept from merging with
`keep`. These copies sit beside existing stages, so the trigger path has the
same number of cycles and L is unchanged. The upstream framer's report-due
compare, its acknowledge scan and the TIMING sender's room check were
registered, and on rx_clk the CRC-4 window check and the settings comparison of
the downlink decoder were split.

## Result

Every constrained fabric clock is met on all four seeds, with no hold violation
reported.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| tx_clk | 120.25 | 148.61 | 148.17 | 142.13 | 143.14 |
| rx_clk | 120.25 | 147.54 | 154.61 | 150.11 | 153.87 |
| ctrl_clk | 50.00 | 113.21 | 110.94 | 116.99 | 112.25 |
| hold/min-time violations | | 0 | 0 | 0 | 0 |

| tx_clk | runs/pnr-2 | runs/pnr-3 | this run |
|---|---|---|---|
| seed 1 | 125.49 MHz | 138.31 MHz | 148.61 MHz |
| mean of seeds 1 to 4 | 131.28 MHz | 137.92 MHz | 145.51 MHz |
| margin on seed 1 | 4.4% | 15.0% | 23.6% |
| TRELLIS_COMB | 26,385 | 26,554 | 26,611 |

Seed 1 varied between 139.45 and 152.23 MHz over five nearly identical
snapshots of this RTL, so the gain is best read from the mean of the seeds.
The worst tx_clk path on every seed is now inside the return aligner's eye
tracker (`tracker.narrow` through `better_run` to the probing enables, about 9
LUT levels, 1.84 ns logic and 4.89 ns routing on seed 1). The worst rx_clk path
is the downlink decoder's orbit advance and settings update (8 to 9 levels).

## Crossings reported, not checked

| path (largest delay) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| rx_clk to tx_clk, rising | 3.26 ns | 3.21 ns | 3.89 ns | 3.11 ns |
| rx_clk to tx_clk, falling (index sampler) | 0.97 ns | 0.97 ns | 1.11 ns | 1.01 ns |

## Not checked

The register bus is idle in the full card's synthesis, so register-dependent
paths (the per-link statistic read, the slow-control request queues and the
record buffers) are constant-folded and absent from these figures. The link
block alone (`--out-of-context`, with fabric flops for its I/O cells) reaches
123.03 MHz, short of the 160 MHz a unit should leave, limited by the eye
tracker and a request-queue counter. As in runs/pnr-2: the left-to-right
edge-clock skew, the far side's SCLK to ECLK transfer, the phase sampler's pad
path against the loopback trace and the divider detector's routed margin are
not timed. No bitstream was packed.

| file | contents |
|---|---|
| placement.png | seed 1 by unit: links 0 to 7 (blue), links 8 to 15 (orange), shared link logic (green), crossing (red), downlink (purple) |
| seed1_summary.txt to seed4_summary.txt | `scripts/check_pnr.py` output |
| edge_clock_tree.txt | routed tx_eclk tree, seed 1 |
