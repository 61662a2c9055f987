Design review
=============

The plan of the card was reviewed before design work by reviewers who had only
the requirements and the plan. Each finding below was shown with a concrete
failing case. A second reading of the plan against the requirements added the
rows numbered S1 to S6. The table keeps the failing case, its severity, the fix
(or the reason for none) and the test or run that covers it. The status column
says whether that test or run has been run on the design, and with what result.

Status values: *not yet run* (the test or run does not exist yet or has not been
run), *passed* or *failed* (with the run that showed it), and *open* (the fix is
not yet built).

First review
------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - R1
     - The tx divider phase was decided by comparing an rx_clk toggle with
       tx_eclk. Where the toggle lands within 0.2 to 0.4 ns of a tx_eclk edge
       (5 to 19% of builds), resets pick either divider phase and every link
       moves by 2 UI. tx_eclk cannot clock fabric, so the detector could not be
       built either.
     - critical
     - tx_eclk is phase-stepped by PLL_TX CLKOS and its phase is measured in the
       I/O cells against the recovered clock at the pad. The divider decision
       point lies a quarter period from both outcomes, with its routed margin
       reported. The latency monitor checks the phase codes.
     - Sweep of the unknown tx delay over a full tx_eclk period showing one pin
       latency; 10,000 resets and clock losses with the build delay drawn per
       run.
     - passed for the sweep: 16 points over one tx_eclk period, both divider
       start edges, all at 88.15 to 88.41 UI (runs/sweep.md); two of them run
       in CI. The 10,000-trial run (``make long-run``) is built, and only the
       13 trials that measured its cost have run, all at 88.13 to 88.38 UI
       (runs/long_run.md)
   * - R2
     - The bridge's output reaches only its own bridge ECLKSYNC, so a
       right-side edge clock from a left-corner PLL would need a fabric route
       of about 3 ns (1.44 UI of link skew), and per-side phase decisions put
       the right side 2 UI late in most builds.
     - critical
     - PLL_TX CLKOS drives ECLKBRIDGECS and its bridge ECLKSYNCs onto ECLK1 of
       banks 6, 7, 2 and 3. Both dividers start on one edge under one STOP. The
       fourth PLL is kept for a right-side PLL_TX.
     - Clock probe through nextpnr; first full-size place and route shows the
       routed edge-clock tree; I/O timing budget bounds the left-to-right skew.
     - passed in the probe and at full size (runs/pnr-1): the bridge reaches
       banks 7, 6, 2 and 3 on dedicated wires; the skew is only assumed,
       because nextpnr models every bank's ECLK1 at the same 0.200 ns
   * - R3
     - Latency was whatever each closure produced, so one more register in the
       upgrade's fan-out moves every trigger by 4 UI after a field load.
     - critical
     - One pin-to-pin latency L = 88 UI for every image, reached with a padding
       stage, with the tx phase measured at the pads.
     - Top-level testbench measures L at the pins for the release image; the
       golden image and the upgrade measure it again.
     - release image: 88.16 to 88.39 UI at the pins in every CI case; golden
       image and upgrade not yet built
   * - R4
     - A glitchless DCSC switch waits for an edge of the dead clock, so
       holdover is never entered. The crossing FIFO keeps being read with no
       writes and replays a trigger of the last 2 or 3 BX about 2.67 BX later.
     - critical
     - The reference is switched without waiting for an edge of the lost clock.
       nextpnr 0.11.1 aborts routing on any DCSC, so the switch is a fabric
       select into a DCCA, which acts like the DCSC's non-glitchless mode. The
       DCSC model hangs in glitchless mode. Crossing entries carry a write tag,
       and a mismatch sends idle frames.
     - Clock loss at every phase of the BX with triggers in the last three BX
       before it: no trigger leaves after the loss and holdover is entered.
     - passed at all 24 half-UI positions of the BX, six losses in each of
       four release cases, with holdover entered every time and no marked
       code sent late (runs/clock_loss.md); two positions run in CI
   * - R5
     - Per-tap error counts before delineation fail at every tap on 11 of 12
       offsets, so no error-free window exists. A rescan in traffic hides a
       link's busy for up to 3.3 ms.
     - major
     - 12 syndrome checkers per tap at bring-up with the link counted as busy,
       single-tap tracking in use, an unlocked or scanning link counts as busy,
       and the error measure is separate from the code.
     - Top-level test with a random phase per return link and slow drift, busy
       from a front-end during tracking, no accepted trigger lost.
     - passed at 20 ps/us drift reversing every 100 us (CI case sequence)
       and at 2 ps/us reversing every 400 us (sequence-slow), all six steps
       each, commit ad55d41; the link unit test's drift run passes at 20 ps/us
       with zones of about 6 taps and fails with zones of about 34 taps
       (seed 4, listed in the README), commit 991837b
   * - R6
     - One 16-byte reply per datagram is 84 bytes on the wire, so 2 M replies
       per second need 168 MB/s, 134% of the line.
     - major
     - Requests and replies are packed, records leave in packed datagrams, and a
       limiter counts bytes on the wire including overhead.
     - Saturation test with one request per datagram and with full packing,
       measuring egress bytes against the budget.
     - open (Ethernet unit not built)
   * - R7
     - One front-end loaded at the shared limit fills its 576-request queue in
       0.4 to 0.8 ms, and the plan said neither drop nor stall.
     - major
     - Per-link credits; a request for a full queue gets a retry status and is
       not executed.
     - Flood of one front-end: retry answers, no lost or repeated write, other
       links unaffected.
     - open (Ethernet unit not built)
   * - R8
     - The front-end payload held no orbit number or sub-time-frame settings,
       so a front-end reset mid-run numbers its acknowledges from 1 and a
       change of frames per sub-time frame never reaches the front-ends.
     - major
     - TIMING message once per orbit on the front-end message channel, and
       acknowledge records carry the orbit number.
     - Top-level test with a front-end reset mid-run and a change of frames per
       sub-time frame; acknowledges match by orbit.
     - the timing-settings step (change at a future orbit, TIMING flags checked
       against the formula) passes in the CI case sequence-slow; the front-end
       reset with acknowledges matched by orbit is not yet run
   * - R9a
     - PLL_HOLD at 25 x 77 / 8 puts the phase detector exactly at its 3.125 MHz
       minimum and hold_clk 630 ppm high.
     - minor
     - Settings with margin, and the offset stated against the front-end
       receivers' tolerance.
     - Clock plan derivation.
     - done in the clock plan: 7/101/2/3 gives +9 ppm with the phase detector
       14% above its minimum
   * - R9b
     - Return buffers filling during an Ethernet stall would raise busy and
       throttle triggers.
     - minor
     - Card buffers drop and count, and never raise busy.
     - Ethernet stall during full-rate triggers.
     - open (Ethernet unit not built)
   * - R9c
     - A register access timed out behind a stopped clock could execute later.
     - minor
     - A timed-out access is dropped.
     - Register access during each domain's reset and during clock loss.
     - an access in the first cycle after each of the rx, tx and ctrl resets
       runs in the CI resets case; the case fails on a cut frame
   * - R9d
     - A reply cache keyed by host port alone does not cover pipelined
       requests.
     - minor
     - The Murphi model of the transaction protocol decides the window, and its
       counterexamples become tests.
     - ``make model``.
     - passed: one datagram in flight per endpoint; the model shows one cached
       reply fails with two in flight
   * - R9e
     - 10,000 clock losses at a data-sheet PLL lock time of about 16 ms need
       about 320 s of simulated time.
     - minor
     - The lock time is a model parameter for the long run, which is split
       across cores, with a smaller set at the data-sheet figure.
     - Release run of 10,000 resets and clock losses (``make long-run``),
       every 499th trial at the data-sheet lock time.
     - not yet run; one trial at the data-sheet lock time (a clock loss)
       passed, 65 ms simulated in 71 minutes, and the other trials cost about
       49 s each (runs/long_run.md)

Second review
-------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - S1
     - A failed ONU lane, or a burst of errors that drops downlink delineation
       while the recovered clock keeps running, passes both clock checks, so no
       busy condition holds. The central trigger counts its triggers as taken
       while the card decodes none of them. Resetting the rx domain alone does
       the same.
     - critical
     - Two busy conditions are added: downlink not in SYNC, and rx domain in
       reset. Both are generated in the tx domain through synchronizers that
       reset to busy.
     - Top-level test with a lane stuck and with an error burst while the clock
       runs; the rx domain reset alone.
     - passed: the downlink-loss step of the CI case sequence-slow (no code
       accepted while the downlink is out of sync); the rx reset alone runs in
       the resets case
   * - S2
     - CLKDIV_L1 and CLKDIV_R1 give two tx_clk nets. nextpnr checks setup and
       hold within one net only, so trigger fan-out to links 8 to 15 and the
       return path are unchecked, and up to 1.04 ns of edge-clock skew makes a
       0.8 ns path fail hold on some builds.
     - critical
     - One divider drives all tx fabric logic and the SCLK of every I/O cell on
       both sides, so every path between the sides is timed within one clock
       net. nextpnr also refuses two dividers on the bridged edge clock. The
       far side's I/O cells then see SCLK against a bridged ECLK with the
       bridge skew, which nextpnr does not time.
     - Clock probe; full-size place and route.
     - passed: all four seeds of runs/pnr-1 meet tx_clk with every left and
       right path in one clock net; the far-side SCLK to ECLK transfer is open
   * - S3
     - ECP5 fabric has no primitive that starts reconfiguration, and no pin was
       wired to PROGRAMN, so a card stays in the old image after a field load
       until its power is cycled.
     - major
     - ``reconfig_n``, an open-drain general I/O wired on the board to PROGRAMN
       with a pull-up, released by default and pulled low only on the verified
       reconfigure command. It is in the pin plan.
     - Constraint check (the pin exists and is placed); the reconfigure command
       sequence is tested with the flash updater.
     - pin placed and released through a tristate buffer (constraint check
       passes); in the ``field_load`` cases PROGRAMN falls 1.000 ms after an
       accepted RECONFIGURE, never without a verified image, and the
       dual-boot model then loads the new image
   * - S4
     - Slot messages carried no sub-time-frame phase, so a card that returns
       from clock loss at orbit 1,100 and counts from resynchronisation starts
       sub-time frames at 1,100 and 1,356, while a card that ran throughout
       starts them at 1,024 and 1,280.
     - major
     - Heartbeat-frame and sub-time-frame starts are a function of the orbit
       number and the settings, and each settings message names the orbit at
       which it takes effect.
     - Model unit tests of the boundary function; top-level test with a
       settings change at a future orbit and a clock loss.
     - model unit tests pass (two cards with different reset histories agree);
       the top-level timing-settings step passes; a settings change across a
       clock loss is not yet run
   * - S5
     - Tracking that compares error counts one tap either side of a centred
       sampling point gets no direction inside a wide eye, so the eye drifts
       to the edge before the tap follows, and the link then sits where a
       little jitter gives uncorrectable double errors.
     - major
     - Tracking sweeps to the zone next to the parked tap inside tracking
       gaps that the front-ends send, and parks a fixed margin inside it (see
       `Review of the tracking gaps`_).
     - Top-level test with slow drift of the return-link phase over more than
       half the eye.
     - see R5
   * - S6
     - With an ordinary reply cache for four endpoints, a fifth endpoint evicts
       host A's entry while A's reply is lost, so A's repeat executes its
       write (and a front-end pulse) twice.
     - major
     - Entries live for a stated repeat lifetime, and while all entries are
       live a new endpoint gets a retry status and nothing is executed.
     - Murphi model with a one-entry cache and two hosts.
     - passed in ``make model``; an LRU cache planted in the model is caught

Review of the tracking gaps
---------------------------

Tracking by probing the eye edges in traffic discarded about 7% of the frames
of every link, and with them acknowledges and busy. The front-ends therefore
send a TRACK message every 128 frames followed by a 40-frame gap, and the
aligner sweeps to the zone and back inside the gap (see the specification,
sections Tracking gaps and Return-link alignment). This change was reviewed
against the requirements and the plan in the same way as the plan itself.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - G1
     - The scan counts a tap as clean at any offset, so its run can span a
       zone and measure an eye of up to 128 taps. A walk of that run less
       44 taps then crosses the far zone with frames in use, and about 81% of
       them are miscorrected rather than rejected.
     - critical
     - At bring-up the aligner sweeps from the middle of the run to both
       zones at one offset, and a walk goes the measured eye less
       ``2 * EDGE_MARGIN + WALK_MARGIN`` taps.
     - Top-level drift cases; link unit drift run.
     - passed: top-level sequence (commit ad55d41); link unit seed 3, with
       walks and crossings and every frame counted (commit 991837b)
   * - G2
     - The ACK for orbit 1,072 holds the symbols 0x04 and 0x0C. When its type
       frame is uncorrectable the parser reads the body after two idle-like
       symbols and takes them for a TRACK, so 38 live frames are ignored and
       busy is frozen for them.
     - major
     - A TRACK is recognised only 126 frames or more after the last one.
     - Model test with the misframed ACK.
     - passed: model tests of the spacing boundary and a misframed ACK body,
       each seen to fail on a planted fault (commit ad55d41); a misframed
       TRACK 126 frames or more after the last one was still taken, and the
       rule was replaced by the schedule of the tracking interval (I1)
   * - G3
     - A front-end reset in the middle of a gap sends busy and an ACK in
       frames that the card ignores, so busy is seen up to 29 BX after the
       guarantee and the ACK is lost.
     - major
     - After its reset a front-end sends 40 frames of idle with busy set, and
       the busy guarantee counts from the first frame after a gap, so a
       front-end raises busy 48 BX ahead of a reset that would lose codes.
     - Model test of a reset in a gap; top-level front-end reset step.
     - passed: model tests with a reset at every frame of a gap (commit
       ad55d41); the top-level front-end reset step passes but does not aim
       at a gap
   * - G4
     - A crossing parked a fixed 20 taps beyond the zone, which assumed a zone
       of at most 8 taps and 25 ps taps. A 16-tap zone left 4 taps of margin,
       and at 20 ps per tap a 37-tap zone passed.
     - major
     - A crossing moves the offset at the zone and sweeps on until three
       frames in a row are good at the new offset, then parks
       ``EDGE_MARGIN`` taps beyond the first of them, and scans again when
       they do not come within ``CROSS_LIMIT`` taps. No figure of taps per UI
       is used, and no measured eye gates the crossing.
     - Link unit test with other tap sizes.
     - passed: drift runs with 20 and 30 ps taps (seeds 5 and 6, commit
       0e78903); a gate on the measured eye, which assumed 25 ps taps, failed
       at 30 ps and was removed
   * - G5
     - The field upgrade's wide mode has no syndrome, so neither the sweep nor
       the recognition of a TRACK has an error measure.
     - major
     - Open. The wide mode must send a known pattern in the gap frames and
       compare it bit by bit.
     - Link unit test in both modes.
     - open (wide mode not built)
   * - G6
     - The worst slow-control round trip left out two gaps, 2.1 us.
     - minor
     - The round-trip table includes them (10.6 us against the 20 us timer,
       11.1 us since the waits before a TRACK were added, see I1).
     - Arithmetic in the register protocol.
     - done

Review of the Ethernet unit, the record summary, the flash updater and the sampler pad
--------------------------------------------------------------------------------------

The Ethernet unit (register-protocol engine, link senders, record datagram,
trigger history and the bridge to the register bus), the flash updater and the
tx phase sampler in the I/O cell of the ``onu_clk`` pad were reviewed against
the requirements, the specification and the RTL as written, by working
concrete cases through them. The budgets were recomputed. The Ethernet budget
of the register protocol (53.81 MB/s on the wire, 43.0% of the line, a margin
of 71.19 MB/s), the reply rates of the limiter, the return-record rates and
the departure of the record datagram within 15.0 us of its orbit mark (12.3 us
for the largest frame already on the wire and 2.7 us for its own 338 bytes)
agree with the figures given there. The longest execution T_exec does not
(E2). The cases worked on the 512-cycle wait of the bus bridge after an eth_tx
reset, the request queues of 256 in the Ethernet unit with 16 in the link
block, the limiter, the capture rules of the history and the receive clock
taken from ``rgmii_rxc`` showed no fault.

The sampler sees the ``onu_clk`` pad through the fixed connection of its own
I/O cell and samples it with tx_eclk on ECLK1 of bank 7. The only routed path
that reaches the sampling instant is the reference of PLL_TX through the
fabric select, and it moves tx_eclk by exactly the amount that the calibration
measures at the pad and removes. L therefore stays independent of the build,
and the board trace mismatch that the loopback pair allowed is gone. Row P1
covers a change of nextpnr. The status column gives what was fixed and run
after the review.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - E1
     - At the default tracking period of 4,096 frames (and at any period of
       768 frames or more) a front-end that sends BUFFER messages back to
       back delivers about 7.9 M records per second. The link block handed
       over one record or reply of a link every 16 tx_clk cycles, 7.51 M per
       second, and a reply waited in the link's record buffer behind every
       record that came before it, so the buffer filled to 512 records, a
       reply waited up to 68 us, past both link timer periods, reads of that
       link ended TIMEOUT and UNAVAILABLE, and LINK_ERROR_COUNT and
       RECORD_DROP_COUNT rose. A late SYNC reply could also complete the
       next request with data 0.
     - major
     - Each link keeps its replies in a buffer of their own, handed over
       independently of its records, and folds its BUFFER records into one
       group that the record datagram's summary adds up. A SYNC takes a
       sequence number of its own, so a late reply is counted and dropped.
     - CI case ``return-flood`` and release cases ``return-flood-long`` and
       ``return-flood-all``: the front-end of link 5, or of every link,
       sends BUFFER messages back to back at the default tracking period
       while FE_READs of link 5 run. Every read must end OK with the
       front-end's data within the round trip, ``LINK_ERROR_COUNT`` and
       ``RECORD_DROP_COUNT`` must stay 0 and every BUFFER message must be
       counted in the record datagrams.
     - fixed
   * - E2
     - T_exec = 256 x 2 x 21 us = 10.8 ms counts two link timer periods per
       request. A request that times out twice ends with a SYNC, and the next
       request is sent only when the SYNC reply is back, up to 10.6 us later.
       Each of the four events of such a request also waits up to about 1 us
       for the sequencer. The worst request takes about 56.6 us, and 256 of
       them about 14.5 ms.
     - minor
     - State T_exec as 14.5 ms. The retry timeout of 50 ms still exceeds it
       with the round trip, so no parameter changes.
     - Arithmetic in the register protocol. Link sender case with 256 queued
       requests on a link that loses every request but answers SYNC, timing
       the last completion.
     - fixed in the register protocol (T_exec of at most
       256 x 3 x 21 us = 16.1 ms); the link sender case is not run
   * - E3
     - The 200 us delay of an eth soft reset runs from the register write, not
       from the reply. A bit 4 write that joins a pending eth_rx reset two
       ctrl_clk cycles before its start resets the eth_tx domain before its own
       reply exists. A reply also waits for the last request of its datagram,
       so the reply is lost when the write is followed by eleven FE_READs on a
       link whose front-end does not answer (at least 20 us each), or when
       LIMIT_RATE is 100,000 and the bucket is empty (0.86 ms for 86 bytes).
       The host then meets RETRY_LATER for the repeat lifetime and gives up
       with the outcome unknown, although the interface promises the answer
       first.
     - minor
     - The delay stays, and the specification (Resets) states when the reply
       leaves first (the write last in its datagram, LIMIT_RATE of at least
       20,000,000) and that a lost reply is harmless: the repeat meets the
       reply cache or the quarantine, so the write never runs twice.
     - Top-level Ethernet cases with bit 3 and then bit 4 199 us later, bit 4
       followed by FE_READs on a silent link, and bit 4 at a low LIMIT_RATE
       with an empty bucket. The host must get each reply before the reset.
     - stated; the three cases are not run
   * - E4
     - The entry count of the history crosses into eth_tx_clk as a Gray code,
       which holds only for steps of one. Arming (RUN from 0 to 1) and a ctrl
       reset set the count from N straight to 0. From 5 (Gray 111) to 0 a
       sample that straddles the change can read Gray 100, which is 7, so
       ``HISTORY_COUNT`` and word 2 of a history read give a count that the
       writer never held. Word 3 is safe, because it compares two reads.
     - minor
     - Take the count only after two equal samples in a row, as for the
       trigger entry number. The guard of 16 slots covers the added lag.
     - Unit test of the history that arms it at counts 1 to 64 with each bit
       of the count sampled at its own random offset and reads
       ``HISTORY_COUNT`` every cycle.
     - fixed: the count crossing carries an arming epoch and a
       ctrl reset clears both sides; the unit test is not run
   * - E5
     - A link sends up to 486 BUFFER messages per orbit with 128-frame tracking
       periods and 699 with 2,100-frame periods, but the BUFFER count of a
       summary is one byte and saturates at 255. The register protocol says
       that the summary keeps the count of each kind, and a flooding front-end
       shows 255.
     - minor
     - Widen the BUFFER count to 16 bits with the reserved byte 15.
     - Record datagram case with a front-end that sends BUFFER messages back
       to back for whole orbits. Each count must equal the BUFFER records
       handed over in its orbit.
     - fixed: the BUFFER count is 16 bits (bytes 12 and 13)
   * - E6
     - The register map describes ``RECORD_LOST_COUNT`` as records dropped
       because the record buffer of the Ethernet unit was full. The record
       unit counts every record of an orbit that it does not collect. With
       ``MONITOR_PORT`` at its reset value of 0 that is every record, so after
       power-up the counter climbs at the card's record rate with nothing
       overloaded.
     - minor
     - Describe the counter as the record datagram section does (no
       monitor port, no free bank, or before the first orbit mark).
     - Top-level case with ``MONITOR_PORT`` 0. ``RECORD_LOST_COUNT`` must equal
       the records handed over.
     - fixed in the register map
   * - E7
     - The testbench build now always passes ``-GREPEAT_LIFETIME_CYCLES`` and
       ``-GPHY_RESET_CYCLES``. The top module of the synthesized netlist has no
       parameters, and Verilator stops on a command-line parameter that the
       design lacks, so the netlist smoke test cannot build. The four-state
       netlist keeps ``PHY_RESET_CYCLES`` at 500,000 (10 ms), longer than its
       1,600 us run, so the eth domains stay in reset throughout and the run
       shows nothing about the Ethernet outputs after their reset.
     - minor
     - Pass the two parameters only to an RTL build. Synthesize the netlist
       for these runs with both parameters at the testbench's values, stated
       as a simulation netlist, and add an Ethernet case to the smoke test.
     - ``make netlist-smoke`` and ``make four-state``. A flop without reset
       planted in the transmit MAC must fail the four-state run.
     - open
   * - F1
     - A ctrl reset during a sector erase returns the updater to idle and locks
       it, while the flash goes on erasing for up to its erase time. When the
       host unlocks and erases the next sector, the flash ignores the write
       enable and the erase because write-in-progress is still set. The
       updater polls until that bit clears and reports the erase done, and the
       host programs pages over old data. A page program cut by a ctrl reset
       does the same to the next command. Read-back and verify catch the
       damage, but only after a report of success.
     - minor
     - Poll the status register until write-in-progress is clear before every
       command.
     - Flash model case with a ctrl reset in every state of an erase and of a
       program, followed by the next erase or program and a read-back.
     - fixed; ``field-load-ctrl-reset-busy`` passes
   * - F2
     - The 1 ms between an accepted RECONFIGURE and ``reconfig_n`` low also runs
       from the write. RECONFIGURE followed in its datagram by 51 FE_READs on
       a silent link (at least 20 us each), or answered at a LIMIT_RATE of
       50,000 with an empty bucket (1.7 ms for 86 bytes), reconfigures the
       card before the reply leaves. The host repeats into the quarantine of
       the new image and gives up with the outcome unknown.
     - minor
     - The delay stays. The register protocol (Field load) states that a
       lost reply is harmless: the repeat meets the new image's quarantine
       and then REFUSED, and the host reads FLASH_STATUS and IMAGE_ID.
     - Top-level field-load case with both datagrams. The host must get the
       reply before ``reconfig_n`` falls.
     - stated; not run
   * - F3
     - Only an image that fails to configure falls back. An update image whose
       CRC is right but whose Ethernet does not work on the board (a transmit
       clock edge that the board's PHY cannot take, or another default
       address) passes verify, loads after RECONFIGURE and again after every
       power cycle, and no host can reach its updater. The golden image is
       never loaded without a JTAG cable, so this failed field load does not
       fall back.
     - major
     - A trial start. Before it pulls ``reconfig_n`` the updater writes a trial
       mark in the spare region. An update image that finds the mark at
       start-up and gets no confirm write within a stated time erases the
       first sector of the update slot and pulls ``reconfig_n``, so the device
       loads the golden image. The confirm write erases the mark. Without
       this, the README must say that only an image that fails to configure
       falls back.
     - Top-level field-load case with an update image whose Ethernet never
       answers. After the trial time the dual-boot model must load the golden
       image.
     - open
   * - F4
     - The field load says that no image can unprotect the golden slot because
       the card holds ``flash_wp_n`` low. The pin is driven by the running
       image, so an image that drives it high and writes the status register
       (instruction 0x01) clears the block protection of the upper half.
     - minor
     - The board sets the block protection and then the flash's one-time
       status register lock, so no image can clear it whatever it drives on
       WP#. The register protocol (Field load) states it.
     - Pin plan and board design.
     - stated; a board build step
   * - P1
     - The sampler is an IOLOGIC instance with the setting names of nextpnr
       0.11.1, and nextpnr writes only the settings that a cell carries under
       the names it reads. If a later
       nextpnr renames one (``IDDRXN.MODE``, for example), the pad's I/O logic
       is configured without the IDDRX2 gearbox while ``make pnr`` still
       passes, because the routed clock report checks the cell's type, BEL,
       pad wire and edge clock but not its settings. The simulation model
       checks the RTL's parameters, not the bitstream. Only the clock probe
       reads the four settings from the tile, and no make target runs it.
     - minor
     - Check the four settings in the sampler's tile of every full-size run
       and stop the flow on a nextpnr version other than the one in the
       README.
     - ``make pnr`` with one setting removed from the instance must fail.
     - fixed: ``flow/pnr.sh`` checks the sampler tile of every
       run, and the check fails on a tile without the IDDRX2 gearbox
       (``scripts/test_checks.sh``)

Review of the tracking interval
-------------------------------

The gaps first came every 128 frames, a third of the return channel, at a
rate chosen for 20 ps/us of drift, while the drift that a return link really
sees is about 25 ps/s (see the specification, section Drift and the tracking
interval). The interval became a code N in ``TRACK_INTERVAL`` that the card
sends in every TIMING message, with a default of 4,096 frames (1.27% of the
channel at most). A front-end now sends its TRACKs exactly one interval apart,
and the card recognises a TRACK only at its place in that schedule, which
replaces the rule of 126 frames or more. This change was reviewed in the same
way as the plan, with these cases worked through the new rule: a change of N
while a gap runs, a front-end that missed the new value, a tx reset, a clock
loss and a front-end reset, a misframed TRACK, and the shortest and longest
interval.

Worked through without a fault: the shortest interval (N = 0) costs 40.6% of
the channel at most and still carries seven SC_REPLY messages per interval,
the busy bound of 48 BX does not depend on N, and the round trip of a
slow-control request grows to 11.1 us with the waits before a TRACK, against
the 20 us timer. The longest interval (N = 63) needs a mark count of 15 bits
per link (2I is 16,384 frames) and marks a link untracked after 409 us,
which the drift of 25 ps/s turns into 0.01 ps. A write with bits above 5 set,
such as the old default of 2,000, is refused, so software written for the old
register meaning fails at once instead of setting a wrong interval.

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - I1
     - Under the rule of 126 frames or more, a TRACK that the parser
       misframes from a message body after a lost frame is taken whenever it
       comes late enough, for instance after a TRACK lost to a line error,
       and hides 38 live frames. In the model, with every return message an
       ACK for orbit 1,072 and 2% of frames uncorrectable, the old rule took
       156 of about 2,060 misframed TRACKs at N = 0 and 1,417 of about 2,800
       at N = 3, since a longer interval leaves more room after the last
       TRACK.
     - major
     - While the link follows the schedule, a TRACK is recognised only
       exactly I or 2I frames after the last recognised one, where the
       front-end sends a real TRACK, so no misframed TRACK is taken there.
       The same stress gave none while following, and 1 of 26 TRACKs taken
       when taking up a schedule after two lost TRACKs was misframed (N = 0;
       none of 4 at N = 3). Taking up a schedule stays exposed, because the
       second mark can be a misframed TRACK.
     - Model tests of the schedule rule, of misframed TRACKs 126 to 250
       frames after the last, and the stress count above; link unit test
       with TRACKs placed off the schedule.
     - passed: model tests, each seen to fail on a planted fault; link unit
       test seeds 1 and 2, 48 TRACKs off the schedule dropped with no sweep
   * - I2
     - When misframed TRACKs come often, each one replaces the second mark,
       so a link that has lost its schedule may not take it up again for a
       long time. In the stress of I1 at N = 3 the card recognised 486 of 782
       TRACKs.
     - minor
     - None. A misframed TRACK needs a lost frame and a message body that
       holds 0x00 0x04 0x0C, which at the error rates of the specification
       is far rarer than a TRACK. The link is marked untracked meanwhile and
       keeps its sampling point.
     - Model stress count of I1, which checks that at least half of the
       TRACKs are recognised while following.
     - passed (model)
   * - I3
     - A change of N reaches a front-end only with the TIMING message of the
       next orbit, and it keeps sending TRACKs at the old interval until
       then. The card drops those TRACKs and counts them in
       MESSAGE_DROP_COUNT, up to 28 per link for one change from N = 0, and
       the link goes up to one orbit and two intervals without a sweep.
     - minor
     - The specification says that a write is used at once by the card and
       sent from the next TIMING message, and the interface document counts
       TRACKs off the schedule in MESSAGE_DROP_COUNT. A write during a gap
       leaves that gap and its sweep as they are.
     - Model test of a change of N behind a message in progress; link unit
       test with a write in a gap and back; top-level ``sequence-slow``
       (N = 3, then 1 and back, no link untracked).
     - passed: model test; link unit test seeds 1 and 2 (N = 1 written in
       a gap and back, one sweep per recognised gap); top-level
       ``sequence-slow``
   * - I4
     - A front-end that never takes N (its downlink is out of SYNC, or its
       firmware ignores the field) keeps its own interval. The card never
       recognises its TRACKs unless the interval is a multiple of the card's,
       makes no sweep, and at the assumed worst slew of 25 ps/s the eye
       reaches the sampling point about 6 s later (160 ps).
     - minor
     - None in the card. The link is marked untracked in STATE after 2I
       frames, which you must act on. When the eye does reach the sampling
       point the link loses SYNC and scans again, with the usual busy.
     - Link unit test: a front-end held at N = 2 is marked untracked after
       2I frames and tracked again after it takes the card's value.
     - passed: link unit test seeds 1 and 2
   * - I5
     - TRACK_INTERVAL, like every link register, returns to its default with
       a reset of the tx domain, and every clock loss resets the tx domain.
       A host that set a short interval for a fast-drifting link loses it
       after each tx reset and clock loss, and the front-ends move to the
       default interval.
     - minor
     - The specification tells you to write the value again after a tx reset
       or a clock loss (HOLDOVER_COUNT and CAL_COUNT show that one happened).
       The default follows the specified drift, so nothing fails meanwhile.
     - Link unit test reads the default after a tx reset; the top-level
       checker expects the default in TIMING after every tx reset.
     - passed: link unit test seeds 1 and 2; top-level ``resets`` and
       ``clock-loss``
   * - I6
     - After a front-end reset the new TRACKs fall off the old schedule,
       which still holds for up to 2I frames, so the link goes about 3I
       frames without a sweep, against 2I before. At N = 0 and the 30 ps/us
       of the top-level testbench's fastest links that is 288 ps, close to
       the 300 ps of ``EDGE_MARGIN`` at 25 ps taps.
     - minor
     - None. At the specified drift 3I at the default interval is 0.008 ps.
       A front-end sends its first TRACK right after the idle run of its
       reset, so the new schedule is found one interval sooner than if it
       waited an interval.
     - Model tests of a front-end reset in every frame of a gap; top-level
       ``sequence`` (front-end resets at 20 ps/us).
     - passed: model tests; top-level ``sequence`` (N = 0, two front-end
       resets at 20 ps/us, every step passed)
   * - I7
     - The card counts frames from its marks, so a crossing that moved the
       frame offset inside a gap and lost or added a frame (the fault of T2)
       would now make the card drop the next TRACK, miss its sweep and take
       up the schedule again two intervals later.
     - major
     - The specification requires the count of line frames through a
       crossing that T2 introduced, and states that a crossing neither adds
       nor loses a frame.
     - Link unit test drift runs with crossings (seeds 3, 5 and 6): one sweep
       per recognised gap, and no link untracked.
     - passed: 17 to 27 crossings per run, one sweep per gap on every link

Found by the testbench
----------------------

.. list-table::
   :header-rows: 1
   :widths: 5 28 8 27 20 12

   * - Id
     - Failing case
     - Severity
     - Fix
     - Test or run
     - Status
   * - T1
     - A tx or ctrl soft reset, and holdover entry or exit, stopped the links
       in the middle of a frame. About 81% of 12-bit words lie within one bit
       of a valid frame, so a front-end corrected the cut frame into a valid
       one with a false trigger index.
     - critical
     - The sequencer drains the links for 320 ns before every stop, and a tx
       or ctrl soft reset waits for the same drain. No frame starts during
       the drain, so the frame in flight leaves whole.
     - Top-level resets case; clock-loss cases on several seeds.
     - passed: ``resets`` and clock loss on seeds 105, 205, 305 and 405
       (runs/drain.md)
   * - T2
     - A crossing moves the frame offset by one bit inside a tracking gap.
       Moved down across a word, it passed the slot of one frame, so the gap
       counter ended a frame late and the card ignored a frame that it should
       have used (7 of 11 downward crossings in the link unit test).
     - minor
     - The decoder counts the frames of the line through a gap: a five-cycle
       spacing between frames counts two, a one-cycle spacing none.
     - Link unit test drift run, FRAME_COUNT against the front-ends' counts.
     - passed: seed 3 (commit 991837b)
