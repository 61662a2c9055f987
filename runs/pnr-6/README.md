# Full-size place and route of the final gap tracker

This run is of the RTL of commit 0e78903, which differs from runs/pnr-5 only in
the return-link decoder's frame count through a tracking gap and in the removed
gate on crossings. It was synthesized with `make synth` (18,576 LUT4, 12,319
flip-flops, no block RAM) and placed and routed with `flow/pnr.sh` on seeds 1
to 4, with the same tools and settings as runs/pnr-5.

## Result

Every constrained fabric clock is met on all four seeds, with no hold violation
reported.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| tx_clk | 120.25 | 130.51 | 122.20 | 132.00 | 123.08 |
| rx_clk | 120.25 | 149.84 | 156.59 | 150.13 | 169.84 |
| ctrl_clk | 50.00 | 114.06 | 126.10 | 119.13 | 118.08 |
| hold/min-time violations | | 0 | 0 | 0 | 0 |

| | runs/pnr-4 | runs/pnr-5 | this run |
|---|---|---|---|
| tx_clk, mean of seeds 1 to 4 | 145.51 MHz | 128.83 MHz | 126.95 MHz |
| tx_clk, worst seed | 142.13 MHz | 127.57 MHz | 122.20 MHz |
| TRELLIS_COMB | 26,611 | 27,970 | 27,964 |

The two RTL changes are small, and the spread between seeds (122 to 132 MHz)
is as large as the change of the mean. The worst seed leaves 1.6% of margin.
The worst tx_clk path is still inside the return aligner's eye tracker, nine
LUT levels from a state flop through the state decode.

A variant that replaced the tracker's return-state register with dedicated
wait states and asked Yosys for one-hot state encoding reached 131.06, 122.82,
119.10 and 126.74 MHz on tx_clk, failing seed 3, and was not kept. It passed
the link unit test and the top-level CI set unchanged, so the encoding alone
moved the figures.

## Crossings reported, not checked

| path (largest delay) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| rx_clk to tx_clk, rising | 3.79 ns | 3.46 ns | 3.34 ns | 3.33 ns |
| rx_clk to tx_clk, falling (index sampler) | 1.16 ns | 1.21 ns | 0.92 ns | 1.19 ns |

## Not checked

As in runs/pnr-5: register-dependent paths are constant-folded in the full
card, and the left-to-right edge-clock skew, the far side's SCLK to ECLK
transfer, the phase sampler's pad path against the loopback trace and the
divider detector's routed margin are not timed. No bitstream was packed.

| file | contents |
|---|---|
| placement.png | seed 1 by unit: links 0 to 7 (blue), links 8 to 15 (orange), shared link logic (green), crossing (red), downlink (purple) |
| seed1_summary.txt to seed4_summary.txt | `scripts/check_pnr.py` output |
| edge_clock_tree.txt | routed tx_eclk tree, seed 1 |
