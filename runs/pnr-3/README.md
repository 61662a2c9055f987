# Full-size place and route with the link drain

The card at commit e0f1e79 (the RTL of d3eca18, which adds the link drain to
runs/pnr-2's design) was synthesized with `make synth` and placed and routed
with `flow/pnr.sh` on seeds 1 to 4 side by side, with the same tools and
settings as runs/pnr-2.

## Result

Every constrained fabric clock is met on all four seeds, with no hold violation
reported.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| tx_clk | 120.25 | 138.31 | 137.29 | 134.23 | 141.84 |
| rx_clk | 120.25 | 150.04 | 150.40 | 137.10 | 141.88 |
| ctrl_clk | 50.00 | 120.73 | 111.20 | 116.04 | 118.85 |
| hold/min-time violations | | 0 | 0 | 0 | 0 |

| tx_clk on seed 1 | runs/pnr-2 (6a43ed1) | this run (e0f1e79) |
|---|---|---|
| achieved | 125.49 MHz | 138.31 MHz |
| margin | 4.4% | 15.0% |
| TRELLIS_COMB | 26,385 | 26,554 |

The drain adds one gate on the bunch strobe into the link block and does not
touch the worst path, which is the same as in runs/pnr-2: the busy merge of the
16 return-link units, flattened into one chain of five LUTs across both sides
of the die (1.29 ns logic, 5.93 ns routing on seed 1). The gain on seed 1 is
therefore placement variation rather than a fix, and seeds 2 to 4 of runs/pnr-2
already reached 128 to 140 MHz. Synthesis gave 17,904 LUT4 and 11,356
flip-flops, and no block RAM is used.

## Crossings reported, not checked

| path (largest delay) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| rx_clk to tx_clk, rising | 2.97 ns | 3.35 ns | 2.61 ns | 2.70 ns |
| rx_clk to tx_clk, falling (index sampler) | 1.37 ns | 1.22 ns | 1.32 ns | 1.15 ns |

## Not checked

As in runs/pnr-2: the left-to-right edge-clock skew, the far side's SCLK to
ECLK transfer, the phase sampler's pad path against the loopback trace, and the
divider detector's routed margin. No bitstream was packed.

| file | contents |
|---|---|
| placement.png | seed 1 by unit: links 0 to 7 (blue), links 8 to 15 (orange), shared link logic (green), crossing (red), downlink (purple) |
| seed1_summary.txt to seed4_summary.txt | `scripts/check_pnr.py` output |
| edge_clock_tree.txt | routed tx_eclk tree, seed 1 |
