# Six card faults at the pins, and their mends

Six faults of the RTL of d5ea127 were seen at the card's pins with legal
input. Each has a case of the top-level testbench that was run on d5ea127 and
failed, and the same case run again on the mended RTL. The cases are in the
release set; `eth-header-cuts` and `resets-scan-count` also run in CI, on
seeds of their own. The mended RTL is that of commit 4cecd43, whose release-set run gives the
right-hand column; the drain on a PLL_TX unlock came in with it, after a first
release-set run on ddf5593.

| Fault | Case | d5ea127 | mended |
|---|---|---|---|
| Flash updater refused through the register protocol (`regbank` decoded the flash target from the tap's address) | `field-load-ethernet` | FAIL: `REG_READ of IMAGE_ID (0x0508) over Ethernet ended REFUSED, expected OK` | PASS: every updater register reads the same over Ethernet as through the tap; PROGRAMN 999.2 us after RECONFIGURE; IMAGE_ID 0x52540001 after it |
| A late SYNC reply completes a front-end read at link start | `link-start-3564` | FAIL: `FE_READ of 0x0008 on link 3 ... ended OK with data 0x00000000, but the front-end held 0xfe03004..`; LINK_ERROR_COUNT 3 on every link after bring-up; SYNCs 1.1 us apart | PASS: every OK read returned the front-end's value; LINK_ERROR_COUNT 0 on every link after bring-up, three tx resets and the return from holdover; one SYNC per link start |
| same, at 544 BX | `link-start-544` | FAIL at the return from holdover: SYNCs 13.6 us apart | PASS, as at 3,564 BX |
| Sequencer hangs in HOLD_BC after a loss in CAL | `clock-glitch-cal` | FAIL: not back in RUN within 4,177.3 us, STATUS 0x000f062f (state 15) | PASS: HOLDOVER, RETURN, CAL and RUN, same L (88.290 to 88.386 UI) |
| same, two 200 ns losses 10 us apart | `clock-glitch-repeat` | FAIL: hang in state 15 | PASS |
| same, 200 ns loss with the reset released 3.2 us later | `clock-glitch-late-reset` | FAIL: hang in state 15 via CAL | PASS (on ddf5593 FAIL: 28 spurious triggers after the 200 ns loss, see below) |
| Latency monitor counts a clock loss | `clock-glitch-monitor` | FAIL: LATENCY_CHANGE_COUNT 0 to 1 after the 500 ns loss, status_led 0x9, then a hang | PASS: LATENCY_CHANGE_COUNT 0 and status_led 0x1 after losses of 500 ns, 20 us and 200 ns |
| same, frames on the falling edge | `clock-glitch-monitor-falling` | FAIL: LATENCY_CHANGE_COUNT 1 after the 500 ns loss and 2 after the 20 us loss | PASS (on ddf5593 FAIL after the 200 ns loss, see below) |
| same, reset released 3.2 us later | `clock-glitch-monitor-late` | FAIL: LATENCY_CHANGE_COUNT counted, then a hang | PASS (on ddf5593 FAIL after the 200 ns loss, see below) |
| Latency monitor counts an rx reset, which then recalibrates | `resets-rx-monitor`, `-late`, `-falling` | FAIL: CAL_COUNT 1 to 2, LATENCY_CHANGE_COUNT 0 to 1, status_led 0x9 | PASS: CAL_COUNT and LATENCY_CHANGE_COUNT unchanged, status_led 0x1, all three |
| MALFORMED answer to a datagram cut inside its sequence number | `eth-header-cuts` | FAIL: `54 54 01 01 12 answered MALFORMED with count 1 and sequence 0x0000, expected ... 0x1200` | PASS: each of the 8 cut points answered with the count and sequence as received |
| PASS: 1 on every link after bring-up and after each tx reset, one more after a RESCAN counts two scans per link start | `resets-scan-count` | FAIL: PASS: 1 on every link after bring-up and after each tx reset, one more after a RESCAN 2 on every link after bring-up and after each tx reset | PASS: 1 on every link after bring-up and after each tx reset, one more after a RESCAN |

## The link start

The first mend kept link messages out of a link block that cannot send them
(`sc_req_open`) and gave a SYNC a sequence number of its own. With it
`link-start-3564` still failed once, at the return from holdover:
LINK_ERROR_COUNT read 2 on link 3. A trace showed the cause. The crossing's
lock makes the free-running tx count jump to BX 0, and the TIMING sender took
that jump as the end of a 1,847-BX orbit, so the framers opened request slots
only in the first 1,803 BX of the next orbit while `sc_req_open` was already
high. A FE_READ was held for 43 us, past both timer periods, and its two
copies left back to back with the next SYNC. The TIMING sender now skips the
BX 0 of the lock's jump (`tx_bunch_jump`), and the link block opened 152.6 us
after the release in that run.

## Short losses in RUN

With the monitor no longer raising a false alarm at a loss, the 200 ns losses
in RUN of `clock-glitch-late-reset`, `clock-glitch-monitor-falling` and
`clock-glitch-monitor-late` gave broken and cut frames and 28 to 32 spurious
trigger indices about 235 ns after the stop (release set on ddf5593). The
PLL_TX model moves its output onto the reference 8 edges after it comes back,
while the links were still sending: the drain started only when the loss
detector reported, up to 160 ns after the stop. The false alarm had drained
the links about 100 ns earlier. PLL_TX unlocks within four reference periods
of a stop, so the sequencer now drains the links from the moment it sees
PLL_TX unlocked in RUN, before the loss detector or `UNLOCK_CYCLES` decide
what follows. On 4cecd43 the three cases passed, and the whole release set ran with it (runs/release_set.md).

## Not run

The long reset and clock-loss run was not run on the mended RTL, and the
Murphi models were run for the link numbering only (`make model`, 26 passed).

## Requests behind a flooded return channel (review row E1)

A front-end that sends BUFFER messages back to back at the default tracking
period of 4,096 frames delivers about 7.9 M records per second, more than the
7.51 M per second at which the link block of 4cecd43 handed over the records
and replies of one link, and its replies waited behind every record before
them. Commit 30e22cc hands replies over apart from records and folds BUFFER
records per link (doc/register_protocol.rst, Return-record rate). The three
cases of the `return_flood` scenario ran on the RTL of 4cecd43 and on 30e22cc.

| Case | 4cecd43 | 30e22cc |
|---|---|---|
| `return-flood` (link 5, 600 us, CI) | FAIL: `FE_READ datagram sent at 2633.209 us answered after 20.94 us, beyond the bound of 20.38 us` (411 us into the flood); LINK_ERROR_COUNT of link 5 reads 1 after 552 us | PASS: 27 reads OK, worst round trip 6.05 us, 4,630 of 4,630 BUFFER records summarized, RECORD_DROP_COUNT and LINK_ERROR_COUNT 0 |
| `return-flood-long` (link 5, 2,000 us) | FAIL: round trip beyond the bound after 414 us, LINK_ERROR_COUNT after 559 us, `ended TIMEOUT 46.4 us later` after 1,002 us, RECORD_DROP_COUNT 7 after 1,677 us; 15,313 of 15,416 BUFFER records summarized, LINK_ERROR_COUNT 54 at the end | PASS |
| `return-flood-all` (every link, 1,000 us) | FAIL: round trip 26.57 us against 24.70 us after 356 us, LINK_ERROR_COUNT on all 16 links after 468 us, TIMEOUT after 835 us | PASS |

The unit testbench of the link block adds a 300 us flood on link 12 with the
record output stalled at random; every reply is handed over within 399 ns of
its last frame and every BUFFER message is counted in a group.
