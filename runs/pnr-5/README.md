# Full-size place and route with tracking in gaps

This run is of the RTL of commit c5a117f ("Track the return-link eye inside
front-end tracking gaps"). It was synthesized with `make synth` (18,390 LUT4,
12,287 flip-flops, no block RAM) and placed and routed with `flow/pnr.sh` on
seeds 1 to 4, with the same tools and settings as runs/pnr-4.

## What changed

The return aligner was rewritten: a fast scan, sweeps to the zone inside the
front-ends' tracking gaps, and changes of side by walking or crossing. Out of
context (`--out-of-context --placer static`, the return-link unit with fabric
flops for its I/O cells) the first version reached only 62 MHz, because a
frame's sampling taps were found by a chain of seven-bit comparisons into the
zone estimate. The taps are now kept in a shift register and a sweep moves one
way only, so the oldest entry is the answer. Three more steps followed, each
from the worst path of the run before: the parking aim was split into
candidate sums and a registered pick, the delay-line stepper compares the
target a cycle ahead against flopped neighbours of the tap, and a sweep aims
the stepper at its limit once instead of one step at a time.

| return-link unit alone, MHz | seed 1 | seed 2 | seed 3 |
|---|---|---|---|
| first version | 61.98 | 62.55 | 64.02 |
| tap window from a shift register | 118.72 | 122.28 | 130.04 |
| both zones measured at bring-up, side decisions registered | 145.03 | 140.94 | 147.47 |
| aim registered | 160.51 | 155.96 | 161.16 |
| aim in two stages | 170.30 | 164.64 | 171.03 |
| stepper with target set once per sweep | 155.64 | 166.81 | 155.13 |
| stepper compares against flopped neighbours (this RTL) | 183.82 | 179.63 | 180.15 |

A full-size run of the version with the aim in two stages failed tx_clk on
seeds 2 and 3 (117.76 and 120.24 MHz against 120.25), with the stepper's
comparison as the worst path. That led to the last two steps.

## Result

Every constrained fabric clock is met on all four seeds, with no hold violation
reported.

| clock | target MHz | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|---|
| tx_clk | 120.25 | 129.07 | 128.95 | 129.72 | 127.57 |
| rx_clk | 120.25 | 137.85 | 140.51 | 140.47 | 129.70 |
| ctrl_clk | 50.00 | 122.93 | 125.66 | 124.89 | 119.06 |
| hold/min-time violations | | 0 | 0 | 0 | 0 |

| | runs/pnr-4 | this run |
|---|---|---|
| tx_clk, mean of seeds 1 to 4 | 145.51 MHz | 128.83 MHz |
| tx_clk margin on seed 1 | 23.6% | 7.3% |
| TRELLIS_COMB | 26,611 | 27,970 |

A variant that registered the scan measure's clean flag and offset reached
133.74, 128.16, 123.49 and 122.68 MHz on tx_clk, no better on the mean, and was
not kept.

The tx margin fell from 23.6% to 7.3% on seed 1. The worst tx_clk path on every
seed is inside one link's eye tracker, from the scan's run bookkeeping through
the state decode to the enables of the sweep registers (seed 4: 7.84 ns, ten
LUT levels, 1.8 ns of logic and the rest routing). The unit alone reaches 180
MHz, so the loss is placement spread across the full device, which the next
run should address with a one-hot or split state decode. The worst rx_clk path
is the downlink decoder's orbit advance and settings update, as before; its
logic is unchanged, and its figures move with the placement.

## Crossings reported, not checked

| path (largest delay) | seed 1 | seed 2 | seed 3 | seed 4 |
|---|---|---|---|---|
| rx_clk to tx_clk, rising | 2.75 ns | 3.03 ns | 3.17 ns | 3.24 ns |
| rx_clk to tx_clk, falling (index sampler) | 0.97 ns | 0.92 ns | 1.32 ns | 1.17 ns |

## Not checked

As in runs/pnr-4: register-dependent paths are constant-folded in the full
card, and the left-to-right edge-clock skew, the far side's SCLK to ECLK
transfer, the phase sampler's pad path against the loopback trace and the
divider detector's routed margin are not timed. No bitstream was packed.

| file | contents |
|---|---|
| placement.png | seed 1 by unit: links 0 to 7 (blue), links 8 to 15 (orange), shared link logic (green), crossing (red), downlink (purple) |
| seed1_summary.txt to seed4_summary.txt | `scripts/check_pnr.py` output |
| edge_clock_tree.txt | routed tx_eclk tree, seed 1 |
