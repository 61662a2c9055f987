# Return-link tracking: from probes in traffic to tracking gaps

The top-level CI case `sequence` drifts every return link at 20 ps/us,
reversing every 100 us. At commit 43c0ee0 it failed: the aligner dwelt 256
frames on each of 128 taps, so a scan took about 870 us, and tracking never ran
during the case.

## Probes in traffic (not committed)

A first rework scanned 4 frames per tap (about 25 us per link) and probed both
eye edges every TRACK_INTERVAL tx_clk cycles in traffic. It followed 32 ps/us,
but every probe discarded the frames sampled near the edges, about 7% of each
link's frames. Each discarded frame reads as busy, and any message that holds
one is dropped.

| case | result |
|---|---|
| sequence | failed: 3,054 codes rejected in quiet BX, one acknowledge and one busy bit wrong in REPORT |
| sequence-slow, stalls | failed on rejections in quiet BX |

## Tracking gaps

The front-ends now send a TRACK message every 128 frames and a 40-frame gap
after it, and the card sweeps to the transition zone and back inside the gap
(specification, Tracking gaps and Return-link alignment). Runs on the way, with
the fix that followed each:

| run | what it showed | fix |
|---|---|---|
| link unit test, private copy with TRACK added, uniform jitter of 0 to 880 ps, margin of 6 taps | links tracking the zone above collected up to 1,593 corrected frames in 300 us: the sweep sees a soft zone several taps late | margin of 12 taps, sweep limit of 20, gap of 40 frames so the longer sweeps fit |
| same, first gap sweep | the check that a sweep has parked by the last ignored frame fired 15 cycles into the first gap: the ignore counter was five bits wide and loaded with 38 | six-bit counter |
| same, no jitter, 2 ns excursions | links whose run was cut at tap 0 never crossed and scanned again at the range end | cross unless both zones were measured closer than 71 taps |
| design review of the change | a walk sized from the scan's run can cross the far zone in traffic; a crossing parked a fixed distance past the zone; a TRACK can be misframed from an ACK body | both zones measured at bring-up from one offset; a crossing sweeps on at the next offset until three frames are good; a TRACK closer than 126 frames is dropped |
| top-level CI set (working tree after those fixes) | 18 of 19 cases passed, `sequence` included; `sequence-slow` failed because the testbench expected busy 24 BX after a return line was held low, and the line went low with 36 ignored gap frames still due | the testbench expects busy after the ignored frames still due, as the specification says |
| link unit test at 20 ps/us, zones of about 6 taps | FRAME_COUNT one short after 7 of 11 downward crossings | the decoder counts line frames through a gap (review row T2) |
| link unit test at 20 ps/us, zones of about 34 taps | 3 and 2 corrected frames on links 2 and 13: the parked tap came within 1 to 4 taps of the soft zone | none; the specification covers zones of up to 12 taps, and the run stays in as a listed failure |

At commit 991837b a clean-clone `.ci/run` passed every stage in 16.1 minutes:
all 19 top-level cases, `sequence` and `sequence-slow` with all six steps,
and the link unit test with its listed seed 4. The sweep-end check never fired
in these runs.

| case at 991837b | result |
|---|---|
| sequence (20 ps/us) | passed, every step |
| sequence-slow (2 ps/us) | passed, every step |
| L over the CI set | 88.162 to 88.409 UI, links within 199 ps |
| line coverage (at ad55d41) | 92.7% of RTL lines |

Not run: other DELAYF tap sizes than 25 ps, a front-end reset aimed at a gap in
the top-level testbench (the model tests cover it), and the wide mode of the
field upgrade.
