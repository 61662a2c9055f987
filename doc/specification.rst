Frame, code and scrambler specification
=======================================

The card receives one 24-bit downlink frame per bunch crossing from the optical
network unit (ONU) and sends one 12-bit frame per bunch crossing on each of 16
front-end links and on the upstream pair. Each of the 16 return links brings one
12-bit frame per bunch crossing back. Every stream runs at 480.95 Mb/s, so one
unit interval (UI) is 2.079 ns and a bunch crossing (BX) is 12 UI. An orbit is
3,564 BX by default.

This document fixes every bit of these frames. The C++ reference model in
``model/`` implements it bit for bit, and the figures quoted here are produced
by that model (see `Error rates`_).

Conventions
-----------

A frame is written as a word ``F[n-1:0]`` and is sent most significant bit
first, so ``F[n-1]`` occupies the first UI of the frame. A stream of payload bits
is the concatenation of the payload fields of successive frames in the order in
which they are sent. ``~x`` is the bitwise complement and ``^`` is exclusive or.

Bunch numbers run from 0 to ``ORBIT_LENGTH - 1``. The orbit length register
defaults to 3,564 and must be a multiple of 4 and at least 544, so that
testbenches can run short orbits. 544 BX is the shortest orbit in which slot 15
still carries an ORBIT_NUMBER and a TIMING_SETTINGS message with their idle
bytes (34 nibbles).

Scrambler
---------

Every payload is scrambled by a self-synchronizing scrambler with the
polynomial x^7 + x^6 + 1. With ``d[n]`` the payload bit stream and ``s[n]`` the
scrambled stream,

.. code-block:: none

   s[n] = d[n] ^ s[n-6] ^ s[n-7]
   d[n] = s[n] ^ s[n-6] ^ s[n-7]

Each stream has its own scrambler and descrambler. The scrambler runs over the
payload bits only, never over check bits. Its state is the last seven scrambled
payload bits sent, and it is cleared to zero at reset. The descrambler needs no
initialisation: its output is correct from the eighth payload bit after a clean
frame onward. Because the state holds seven bits, a line error in the payload
corrupts the descrambled bit itself and the bits 6 and 7 positions later, which
lie in the same frame or the next frame only.

Note that the scrambler gives no run-length bound. With a constant payload of
zeros the scrambled payload stays zero. Transitions come from the check bits,
which are sent complemented (see below).

Shortened Hamming (12,8) code
-----------------------------

The front-end downlink, the return links and the upstream pair use a shortened
Hamming code with 8 data bits and 4 check bits. The frame is

.. code-block:: none

   F[11:4] = S[7:0]      scrambled payload
   F[3:0]  = ~C[3:0]     check bits, complemented

Each bit has a 4-bit syndrome column. The check bits are the exclusive or of the
data bits whose column has the corresponding bit set.

======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Bit      S[0]  S[1]  S[2]  S[3]  S[4]  S[5]  S[6]  S[7]  C[0]  C[1]  C[2]  C[3]
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====
Column   0x3   0xB   0xC   0x5   0xA   0xD   0x7   0xE   0x1   0x2   0x4   0x8
======== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== ===== =====

.. code-block:: none

   C[0] = S[0] ^ S[1] ^ S[3] ^ S[5] ^ S[6]
   C[1] = S[0] ^ S[1] ^ S[4] ^ S[6] ^ S[7]
   C[2] = S[2] ^ S[3] ^ S[5] ^ S[6] ^ S[7]
   C[3] = S[1] ^ S[2] ^ S[4] ^ S[5] ^ S[7]

The receiver computes the syndrome ``Z = C(S_received) ^ ~F_received[3:0]``.

=============== ================================================================
Syndrome        Action
=============== ================================================================
0               frame good
column of a bit flip that bit; frame corrected
0x6, 0x9, 0xF   frame uncorrectable
=============== ================================================================

A double error whose syndrome equals a column is miscorrected. The rate at
which that happens is in `Error rates`_.

The columns were chosen for two properties. The exclusive or of all eight data
columns is 0xF, one of the unused syndromes, and no rotation of the idle frame
``0000_0000_1111`` is a valid frame, so long runs of idle frames cannot hold a
receiver at a wrong offset. Because the check bits are complemented, the
all-zero payload is sent as ``0000_0000_1111``, and both a line stuck at 0 and a
line stuck at 1 give syndrome 0xF, which is uncorrectable, so a stuck line also
drops a receiver out of SYNC. Every valid frame contains at least one
transition.

Downlink from the ONU
---------------------

The ONU delivers the recovered 240.47 MHz clock and two data lanes at
480.95 Mb/s, with each data bit centred on a clock edge (both edges are used).
One 24-bit frame arrives per BX, 12 bits on each lane, and both lanes start a
frame in the same UI. The first bit of every frame is centred on a rising edge
of the clock.

.. code-block:: none

   payload D[19:0] = {CODE[15:0], SLOT[3:0]}
   S[19:0]         = D[19:0] scrambled, D[19] first
   F[23:4]         = S[19:0]
   F[3:0]          = ~CRC4(S[19:0])

CRC4 is the CRC with polynomial x^4 + x + 1, initial value 0, no final
complement, computed over ``S[19]`` first. The lanes are interleaved so that
each lane carries half of the check bits:

.. code-block:: none

   lane 0 sends F[23], F[21], F[19], ..., F[3], F[1]
   lane 1 sends F[22], F[20], F[18], ..., F[2], F[0]

An idle frame (``CODE = 0``, ``SLOT = 0``, scrambler state zero) is therefore
``0000000000_11`` on each lane.

Trigger codes
~~~~~~~~~~~~~

``CODE`` is zero when there is no trigger and otherwise one-hot.

===== ========== ===========================================================
Bit   Name       Use
===== ========== ===========================================================
0     ORBIT      BX 0 of an orbit that does not start a heartbeat frame
1     HB         BX 0 of an orbit that starts a heartbeat frame
2     SOT        start of triggered data taking
3     EOT        end of triggered data taking
4     PHYS       physics trigger
5     CAL        calibration trigger
6     SOC        start of continuous data taking
7     EOC        end of continuous data taking
8     TF         time frame marker
9     FERST      front-end reset
10    PP         pre-pulse
11-15 USER0-4    user codes
===== ========== ===========================================================

Every orbit starts with exactly one of ORBIT or HB at BX 0, so BX 0 carries no
other code and the heartbeat arrives once per heartbeat frame (once per orbit
with the default heartbeat-frame length). A code with more than one bit set is
counted in ``MULTI_HOT_COUNT`` and discarded. Codes 2 to 15 may arrive at every
BX from 1 to ``ORBIT_LENGTH - 1``.

Slot channel
~~~~~~~~~~~~

The ``SLOT`` nibbles form a time-division channel of 16 slots. The nibble of BX
``b`` belongs to slot ``b mod 16``, counted from BX 0 of each orbit, so the
channel restarts every orbit (slots 0 to 11 get 223 nibbles per orbit of 3,564
BX, slots 12 to 15 get 222). The ONU sends each nibble exclusive-ored with its
slot index, ``SLOT = nibble ^ (b mod 16)``, and the card removes it with
``SLOT_NUMBER``. Without this, every slot sends the same ORBIT_NUMBER message
at the start of an orbit, so the downlink payload is held for 16 BX at a time,
and the model finds such stretches in which a wrong offset passes 16 frames.
The card reads the nibbles of its own slot (register ``SLOT_NUMBER``) as a byte
stream at 10 Mb/s, high nibble first. The first nibble of its slot after BX 0
starts a byte, and a byte left incomplete at the end of an orbit is discarded.

A slot message is a type byte (never zero), a body whose length is fixed by the
type, and a CRC-8 (polynomial x^8 + x^2 + x + 1, initial value 0, over the type
and body bytes in order, most significant bit first). Messages are separated by
at least one idle byte (0x00), and a receiver that sees a bad CRC, an unknown
type or an errored frame inside a message drops that message and waits for the
next idle byte. A message never straddles BX 0: the sender starts one only
where it and its idle byte end before the next BX 0, and a receiver drops a
message left incomplete at BX 0 and starts the new orbit expecting a type
byte. Multi-byte fields are sent most significant byte first.

==== ================== ======================================================
Type Name               Body
==== ================== ======================================================
0x01 ORBIT_NUMBER       orbit number of the current orbit (32 bits)
0x02 TIMING_SETTINGS    effective orbit E (32), heartbeat-frame length in
                        orbits (8, 1 to 255), heartbeat frames per sub-time
                        frame (16, 1 to 65,535)
0x03 COMMAND            command (8), argument (16)
==== ================== ======================================================

The sender puts ORBIT_NUMBER at the start of its slot in every orbit and repeats
TIMING_SETTINGS at least once every 16 orbits. ``ORBIT_NUMBER`` loads the card's
orbit counter. The first one after a reset of the rx domain loads it without
counting. After that, a value that differs from the counter is counted in
``ORBIT_MISMATCH_COUNT`` and wins.

Heartbeat frames and sub-time frames
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Heartbeat-frame and sub-time-frame boundaries are a function of the orbit
number and the timing settings only, so every card computes the same boundaries
whatever its reset history. With the settings ``(E, L_hbf, N_stf)`` in force, an
orbit ``o >= E`` starts a heartbeat frame when ``(o - E) mod L_hbf = 0`` and
starts a sub-time frame when ``(o - E) mod (L_hbf * N_stf) = 0``.

Settings take effect at BX 0 of orbit ``E``. The flags of an orbit are fixed at
its BX 0 with the settings in force then. A TIMING_SETTINGS message whose ``E``
is the current orbit or has passed is put in force at once, with the same
formula, and first changes the flags of the next orbit; any pending message
stays pending. A message whose ``E`` lies in the future is held as pending and
replaces any earlier pending one. A message with a length or count of 0 is
dropped. Until the first TIMING_SETTINGS message after a reset the card uses
``E = 0`` and the values of the ``HBF_LENGTH`` and ``HBF_PER_STF`` registers
(defaults 1 and 256). The received HB codes are not used to place boundaries.
An HB code at an orbit that the card does not compute as a heartbeat-frame
start, or an ORBIT code at one that it does, is counted in
``HB_MISMATCH_COUNT``.

Bunch and orbit counters
~~~~~~~~~~~~~~~~~~~~~~~~

The bunch counter restarts at 0 on every ORBIT or HB code and otherwise counts
modulo ``ORBIT_LENGTH``. The orbit counter advances when the bunch counter
passes from ``ORBIT_LENGTH - 1`` to 0 or restarts on a code, and ORBIT_NUMBER
messages load it as above.

Downlink delineation
~~~~~~~~~~~~~~~~~~~~

A frame is good when its CRC matches. Both lanes are aligned to the same frame
offset, one of 12.

=========== ==================================================================
State       Rule
=========== ==================================================================
HUNT        test one offset per frame; a good frame goes to PRESYNC, a bad one
            moves the offset by one bit
PRESYNC     16 consecutive good frames, the first one included, go to SYNC; a
            bad frame goes to HUNT and moves the offset by one bit
SYNC        4 consecutive bad frames go to HUNT
=========== ==================================================================

In SYNC a frame with a bad CRC is discarded and counted, and the frame after it
is marked suspect, because the descrambler spreads errors into it. The codes of
bad and suspect frames are discarded, and a slot message that contains one is
dropped. Every bad frame judged in SYNC, the fourth included, counts in
``CRC_ERROR_COUNT`` only, and a good frame that follows a bad one counts in
``SUSPECT_COUNT``.

Front-end downlink
------------------

Each of the 16 links sends the Hamming frame of the previous section, with this
payload:

======= ==================================================================
Bits    Field
======= ==================================================================
P[7]    BC0: the frame belongs to BX 0
P[6:2]  trigger index: 0 for none, n+1 for code bit n
P[1:0]  message-channel symbol
======= ==================================================================

Every link carries the same BC0 and trigger index in the same BX. The message
channel is per link.

Front-end message channel
~~~~~~~~~~~~~~~~~~~~~~~~~

The 2-bit symbols form bytes of four symbols, most significant pair first,
starting at every BX whose number is a multiple of 4. A message is a type byte,
a fixed body and a CRC-8 (as for slot messages), separated by at least one idle
byte (0x00). Multi-byte fields are sent most significant byte first.

==== ================ ========================================================
Type Name             Body
==== ================ ========================================================
0x01 TIMING           orbit number (32), heartbeat-frame length (8), heartbeat
                      frames per sub-time frame (16), flags (8): bit 0 this
                      orbit starts a heartbeat frame, bit 1 this orbit starts
                      a sub-time frame, bits 7:2 the tracking interval code N
                      (`Tracking gaps`_)
0x02 SC_REQUEST       link sequence number (8), operation (8: 1 read, 2 write,
                      3 SYNC), address (16), data (32)
==== ================ ========================================================

The TIMING message starts at BX 0 of every orbit and occupies BX 0 to 39. A
SC_REQUEST starts only if it and the idle byte after it end before the next BX
0, so the TIMING message is never delayed. Flag bits 1:0 follow from the orbit
number and the settings in force at BX 0 of that orbit, and bits 7:2 carry the
value of ``TRACK_INTERVAL`` at that BX 0.

Return links
------------

Each return link sends the Hamming frame with this payload:

======= ==================================================================
Bits    Field
======= ==================================================================
R[7]    busy
R[6]    heartbeat acknowledge strobe
R[5:0]  message-channel symbol
======= ==================================================================

A front-end sets the acknowledge strobe in one frame when it has delivered a
heartbeat frame, and sends an ACK record naming its orbit.

Return and upstream message channel
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The return links and the upstream pair carry 6-bit symbols, one per frame. A
message is a type symbol (never zero), a body of a fixed number of symbols, and
a CRC-6 symbol (polynomial x^6 + x + 1, initial value 0, over the type and body
symbols in order, most significant bit first). Messages are separated by at
least one idle symbol (0). A field list is packed most significant bit first into
the body symbols and padded with zeros to a whole symbol.

==== ============ ======== ===================================================
Type Name         Symbols  Body
==== ============ ======== ===================================================
0x01 ACK          6        orbit of the acknowledged heartbeat frame (32),
                           status (4)
0x02 BUFFER       2        buffer level (8), flags (4)
0x03 SC_REPLY     8        link sequence number (8), status (4: 0 OK, 1
                           NOSYNC, 2 refused), reserved (4), data (32)
0x04 TRACK        0        none, followed by a tracking gap
0x10 REPORT       12       orbit (32), acknowledge mask (16), busy mask (16),
                           worst buffer level (8)
==== ============ ======== ===================================================

Types 0x01 to 0x04 are sent by front-ends and 0x10 by the card upstream. A
symbol from an uncorrectable or suspect frame drops the message it belongs to,
and the receiver waits for the next idle symbol.

Tracking gaps
~~~~~~~~~~~~~

A front-end sends a TRACK message (the type symbol 0x04 and its CRC-6 symbol
0x0C) once per tracking interval, and the ``TRACK_GAP`` frames after its CRC
symbol form a tracking gap. The card moves its sampling point out to the edge
of the eye during the gap and back before the gap ends, so the frames of the
gap may reach the card corrupted.

The interval is a setting of the card, held as a code N from 0 to 63 in the
link register ``TRACK_INTERVAL``. The interval is I = 128 x (N + 1) frames,
from 128 frames (3.19 us) to 8,192 frames (204.4 us), and the default is
N = 31, which gives 4,096 frames (102.2 us). `Drift and the tracking
interval`_ derives the default. The card sends N in bits 7:2 of the flags byte
of every TIMING message. A value that you write is used at once by the card's
recognition of TRACKs and sent from the TIMING message of the next orbit. Like
every link register, ``TRACK_INTERVAL`` returns to the default with a reset of
the tx domain, which every clock loss includes, so if you use another value
you must write it again after either.

============== ======= =======================================================
Constant       Value   Meaning
============== ======= =======================================================
TRACK_GAP      40      frames of the gap after the CRC symbol of a TRACK
TRACK_IGNORED  38      gap frames, counted from the first, that the card
                       ignores
============== ======= =======================================================

A front-end takes N from every TIMING message that it receives with a good
CRC and uses it from the next frame on. From its power-up until the first such
message it uses the default. It keeps N through a reset of its own.

After its power-up and after every reset, a front-end sends ``TRACK_GAP``
frames with the idle symbol and busy set before any message, so a reset that
falls into a gap loses no message, and then sends its first TRACK at once.
Each later TRACK starts in the first frame in which at least I frames have
passed since the start of the previous TRACK and in which a message could
start, that is, after the idle symbol that ends the previous message. I is
the interval in force in that frame. A front-end starts a message only where
the message and the idle symbol after it end before the frame in which the
next TRACK falls due, and a message that does not fit waits until after the
gap. While N stays the same, every TRACK therefore starts exactly I frames
after the one before it, which the card relies on. Only a change of N can
delay a TRACK behind a message in progress.

In every frame of the gap, a front-end sends:

* the idle symbol
* a clear acknowledge strobe. A strobe that falls due in the gap is sent in
  the first frame after it.
* the busy bit of the frame that carried the CRC symbol of the TRACK. A busy
  that changes during the gap is sent from the first frame after it.

The gap counts as the idle symbol that separates messages, so a message may
start in the first frame after it. Tracking takes 42 frames of every interval
(the TRACK and its gap), and the frames left idle before a TRACK while a
message waits add up to 10 more (an SC_REPLY and its idle symbol take 11).
That is 1.03% of the return channel at the default interval, 1.27% with the
waits, and 32.8% (40.6%) at the shortest. Even at the shortest interval the
channel carries seven SC_REPLY messages per interval, 2.2 M replies per
second, well above what the card's request queues can send.

The card recognises a TRACK only in SYNC, from a type symbol and a CRC symbol
in two frames that are neither uncorrectable nor suspect, and only at its
place in the front-end's schedule. For each link it keeps two marks: the CRC
frame of the last TRACK that it recognised, and the CRC frame of the last
TRACK that it dropped. While the first mark is at most 2I frames old, the card
recognises a TRACK whose CRC frame comes exactly I frames or exactly 2I frames
after it, and 2I covers one TRACK lost to a line error. Otherwise it takes up
a new schedule: it recognises a TRACK whose CRC frame comes exactly I or 2I
frames after the second mark. Frames are counted as the line carries them,
ignored gap frames included, and a crossing that moves the frame offset by
one bit inside a gap neither adds nor loses a frame. A recognised TRACK
becomes the first mark. Every other TRACK is dropped like a message with a
bad CRC, is counted in ``MESSAGE_DROP_COUNT``, becomes the second mark, and
its gap frames are received like any other frame. The link forgets both marks
when it enters SYNC, and I is the value of ``TRACK_INTERVAL`` at the CRC
frame.

While the link follows the schedule, the front-end sends a real TRACK at the
frames that the first mark names, so a TRACK that the parser misframes out of
a message body after a dropped frame (an ACK for orbit 1,072 holds the symbols
0x04 and 0x0C) can never be taken there and costs only a count in
``MESSAGE_DROP_COUNT``. A misframed TRACK can be taken only while the link
takes up a schedule, and then only when it comes exactly I or 2I frames after
the last dropped TRACK and that one was misframed too, or when the front-end
does not yet use the card's interval. A link takes up a schedule after it
enters SYNC, after a change of N, after a front-end reset and after two
TRACKs in a row are lost. After the link enters SYNC the first TRACK is
dropped and the next one, I frames later, is recognised. After a front-end
reset the link recognises the new schedule once the old one has lapsed,
about 3I frames after its last recognised TRACK.

The card ignores the first ``TRACK_IGNORED`` frames after the CRC symbol of a
recognised TRACK: they do not change the link's busy, which keeps the value of
the CRC frame, their symbols are read as idle, no per-link counter counts
them, and the loss rule of the delineator skips them. A return line that
fails inside a gap is therefore seen up to 38 frames later than elsewhere. A
frame after an ignored uncorrectable frame is suspect as usual. The last two
frames of the gap are received like any other frame. Because a front-end
holds its busy bit through the gap, the card learns of a busy up to 40 BX
later than it could otherwise. The guarantee of `Busy and throttle`_ then
counts from the first frame after the gap, so a front-end must accept codes
for up to 48 BX after it raises busy, and must raise busy that early before a
reset of its own that would lose codes.

Upstream
--------

The upstream pair sends the Hamming frame with this payload. The upstream frame
of each tx BX leaves in the same UI as the front-end frames of that BX.

======= ==================================================================
Bits    Field
======= ==================================================================
U[7]    card busy
U[6]    BC0 of the card's transmit bunch counter
U[5:0]  message-channel symbol
======= ==================================================================

The card sends one REPORT per heartbeat frame. The report for the heartbeat
frame that starts at orbit ``o`` is sent at BX 0 of orbit
``o + L_hbf + ACK_WINDOW`` (register, default 2 orbits). Its acknowledge mask
has bit n set when link n sent an ACK for orbit ``o`` before then, its busy mask
has bit n set when link n was busy at any BX of the heartbeat frame, and the
worst buffer level is the highest BUFFER level received while the heartbeat
frame runs. Its orbit field is ``o``. Only links enabled in ``LINK_ENABLE``
when their ACK or BUFFER message arrives count in the acknowledge mask and the
worst buffer level.

For the busy mask, link n is busy in a BX when it is enabled in
``LINK_ENABLE`` and one of these holds for the last return frame that the card
decoded on it:

* the frame had its busy bit set, or it was discarded or suspect (an ignored
  frame of a tracking gap keeps the busy of the frame before it)
* the link was not in SYNC, or was being scanned

This is the link's share of the card's busy in `Busy and throttle`_, without
the card-wide conditions. An untracked link is not busy for that reason alone.
The card samples it once per BX, one tx_clk cycle after the throttle takes it
for the code of that BX. The BX of a heartbeat frame run from its first BX 0 up
to the BX before the BX 0 that starts the next heartbeat frame, or that ends
``L_hbf`` orbits after its start.

Delineation of the 12-bit streams
---------------------------------

The front-end receivers, the card's return-link aligners and the ONU's upstream
receiver delineate the same way. A frame is good when its syndrome is zero.

=========== ==================================================================
State       Rule
=========== ==================================================================
HUNT        test one offset per frame; a good frame goes to PRESYNC, a bad one
            moves the offset by one bit
PRESYNC     16 consecutive good frames, the first one included, go to SYNC; a
            frame with a non-zero syndrome goes to HUNT and moves the offset
SYNC        4 consecutive uncorrectable frames go to HUNT
=========== ==================================================================

In SYNC a corrected frame is used. An uncorrectable frame is discarded and the
next frame is marked suspect. A discarded or suspect frame reads as busy on a
return link, and as no trigger and no BC0 at a front-end.

The card's return-link aligner finds the offset during its eye scan instead of
hunting, because it runs 12 syndrome checkers in parallel, one per offset. It
enters PRESYNC at the offset with the fewest errors and then follows the same
rules.

Return-link alignment
~~~~~~~~~~~~~~~~~~~~~

Each return link passes through a DELAYF of 128 taps (about 25 ps each, so
about 83 taps per UI) before the IDDRX2F samples it on tx_eclk. An eye is a run
of taps at which frames are clean. Between two eyes lies a transition zone,
where the sampler sees the bit changes. It is two or three taps wide on a clean
line and wider by the peak-to-peak jitter of the link. A tap one UI further up
shows each bit one UI later, so the frame offset is one bit later.

At a scan the aligner loads tap 0 and steps through all 128 taps, checking four
frames at each tap on all 12 offsets. A tap is clean when at least one offset
saw four good frames. It takes the longest run of at least 8 clean taps,
preferring a run whose two ends both lie inside the range, moves to its middle
and takes the offset at which 16 frames are good there. Because a tap counts as
clean at any offset, the run only serves as a starting point. From the middle
the aligner sweeps down to the lower zone and then up to the upper zone at that
offset, as far as the range allows. The span between the two zones, or between
the one zone found and the end of the range, is the measured eye. It parks
``EDGE_MARGIN`` taps inside one of the zones, the one whose parking tap lies in
the band from ``PARK_LOW`` to ``PARK_HIGH``, or nearer the middle of the range
when both or neither do, and then delineates as above. A scan takes about 25 us, and the link counts as
scanned, and so busy, until it reaches SYNC.

In SYNC the aligner tracks the zone next to the parked tap, below it or above
it, during the tracking gaps that the front-end sends. In each gap it sweeps
toward that zone, one tap per two tx_clk cycles, until a frame shows a non-zero
syndrome, and parks ``EDGE_MARGIN`` taps inside the tap at which that frame was
sampled. A failing frame that was sampled entirely at the parked tap is taken
for a line error and does not end the sweep. A sweep that finds no zone within
``SWEEP_LIMIT`` taps parks ``SWEEP_LIMIT - EDGE_MARGIN + 1`` taps nearer to the
zone than it started, since every frame up to ``SWEEP_LIMIT`` was clean. Every
sweep has parked again before the first frame after the ignored gap frames is
sampled.

============= ====== ==========================================================
Constant      Value  Meaning
============= ====== ==========================================================
EDGE_MARGIN   12     distance in taps from the tap at which a sweep saw the
                     zone to the parked tap
SWEEP_LIMIT   20     taps that a sweep goes out from the parked tap
CROSS_LIMIT   16     taps that a crossing may go past the near side of a zone
WALK_MARGIN   8      taps that a walk stops short of ``EDGE_MARGIN``
PARK_LOW      24     lowest parked tap before the aligner changes side
PARK_HIGH     103    highest parked tap before the aligner changes side
============= ====== ==========================================================

A sweep sees a soft zone (one widened by jitter) a few taps late, so the parked
tap lies nearer to it than ``EDGE_MARGIN``. The aligner is specified for zones
of up to 12 taps, which is the sampler window and about 240 ps of
peak-to-peak jitter. A wider zone does not let a crossing find good frames
within ``CROSS_LIMIT`` taps, so the aligner scans again where a crossing would
be due, and under drift a sweep can see the zone so late that the parked tap
comes within a few taps of it, where frames are corrected.
On a clean line the aligner follows
the eye by up to ``SWEEP_LIMIT - EDGE_MARGIN`` (8) taps per gap in either
direction, which `Drift and the tracking interval`_ turns into a drift.

When the parked tap leaves the band from ``PARK_LOW`` to ``PARK_HIGH``, the
aligner changes side:

* When it tracks the zone toward which the eye drifted, it walks through the
  eye, outside any gap, toward the zone on the other side, by the measured eye
  less ``2 * EDGE_MARGIN + WALK_MARGIN`` taps, and tracks that zone from then
  on. Every frame of a walk is sampled inside the eye and used. The following
  sweeps close in on the new zone.
* When it tracks the zone on the other side, it crosses that zone in the next
  gap. It sweeps to the zone as usual, moves the offset by one bit there, and
  sweeps on until three frames in a row are good at the new offset. It parks
  ``EDGE_MARGIN`` taps beyond the tap at which the first of them was sampled
  and tracks the same zone from the far side. No figure of taps per UI is
  used, so the crossing works for any tap size at which it fits the gap.

A crossing that finds no good frames within ``CROSS_LIMIT`` taps, and a sweep
that would park outside taps 1 to 126, start a new scan.

The aligner counts the sweeps in ``PROBE_COUNT``. A link in SYNC that has
recognised no TRACK for more than 2I frames, counted from the later of its last
recognised TRACK and its entry into SYNC, is marked untracked in ``STATE`` until
it recognises one. A link whose front-end keeps to the card's interval never
shows the mark, since it recognises a TRACK within 2I frames of entering SYNC
and every I frames after that. An untracked link makes no sweep, keeps its
sampling point and works normally as long as the eye stays where it was. When a
link leaves SYNC and does not regain it within 4,096 frames, the aligner scans
again.

Drift and the tracking interval
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The phase of a return link at the card's sampler moves with the temperature of
the link's cables, of the front-end and of the card. The recovered clock
drives tx_eclk and, through the downlink and the front-end, the returning data
as well, so its wander cancels apart from its change over the round trip of
about 1 us and is left out. The cables and the front-ends are not part of
this design, so every figure below is assumed.

.. list-table::
   :header-rows: 1
   :widths: 50 30 20

   * - Source
     - Assumed figures
     - Drift
   * - Downlink and return cables, 100 m each at 5 ns/m: delay temperature
       coefficient and air temperature slew
     - 200 ppm/K, 10 K/h
     - 0.56 ps/s
   * - Front-end clock recovery and transmitter: delay against temperature,
       die warming after power-up
     - 10 ps/K, 1 K/s
     - 10 ps/s
   * - Card input buffer, DELAYF and tx_eclk tree: delay against
       temperature, die warming after power-up
     - 10 ps/K, 1 K/s
     - 10 ps/s
   * - Sum
     -
     - 20.6 ps/s

The card must follow a drift of 25 ps/s (2.5 x 10^-5 ps/us), the sum rounded
up.

After a sweep the parked tap lies ``EDGE_MARGIN`` taps inside the tap at which
the sweep saw the zone, and the next sweep looks ``SWEEP_LIMIT`` taps out.
Between two sweeps the eye may therefore move by ``SWEEP_LIMIT - EDGE_MARGIN``
= 8 taps in either direction. Toward the parked tap the zone then still lies
4 taps away, and away from it the next sweep still finds the zone. With the
smallest tap of 20 ps that is 160 ps. One TRACK lost to a line error puts 2I
frames between two sweeps, and so does taking up the schedule after the link
enters SYNC, so the card follows a drift of 160 ps / (2I x 24.95 ns). After a
front-end reset the link goes about 3I frames without a sweep, which the
factors below cover as well.

==== ======== ======== ========== ========== ============ =============
N    I        I        Tracking   With the   Drift        Over 25 ps/s
     (frames) (us)     cost       waits      followed
==== ======== ======== ========== ========== ============ =============
0    128      3.19     32.8%      40.6%      25 ps/us     1,000,000
31   4,096    102.2    1.03%      1.27%      0.78 ps/us   31,000
63   8,192    204.4    0.51%      0.63%      0.39 ps/us   16,000
==== ======== ======== ========== ========== ============ =============

The default N = 31 costs 1.27% of the return channel at most and follows the
drift with a factor of 31,000. Even if a soft zone seen late left a single tap
of 20 ps between two sweeps, it would follow 0.098 ps/us, 3,900 times the
drift. A longer interval would save little more of the channel, and it would
lengthen the time for which a link goes without a sweep after it enters SYNC
and before an untracked link is marked. Shorter intervals serve links that
drift faster. A testbench that drifts its return links by tens of ps/us, so
that walks and crossings happen within a short run, needs N = 0.

Busy and throttle
-----------------

The card is busy when any of these holds:

* an enabled link has the busy bit set, or its frame was discarded or suspect
  (an ignored frame of a tracking gap keeps the busy of the frame before it)
* an enabled link is not in SYNC, or is being scanned
* the card is in holdover or switching into or out of it
* calibration has not finished, or the latency monitor has seen a change
* the downlink is not in SYNC
* the rx domain is in reset

The last two hold when the recovered clock keeps running but no trigger can be
decoded. All conditions are combined in the tx domain, and each one that crosses
from another domain comes through a synchronizer whose reset value is busy.

A code is accepted when the card is not busy in the BX in which the code passes
the throttle, and always for ORBIT and HB. A code that is not accepted is
rejected, counted in ``REJECTED_COUNT`` and written to the trigger history as
rejected. An accepted code reaches all 16 links in the same BX, since every
front-end frame carries one trigger index and nothing queues behind it. A
front-end that sets busy in the frame of BX ``b`` is guaranteed that no code is
accepted whose downlink frame starts at the card's pins later than 8 BX after
the first bit of that return frame.

The card's own record buffers never raise busy. When Ethernet cannot keep up,
records are dropped and counted, in ``RECORD_DROP_COUNT`` of the link when the
link block has no room for them and in ``RECORD_LOST_COUNT`` when the Ethernet
unit has no room (see `Record datagram`_).

Trigger history
---------------

The card keeps the throttle's decision on every code in a history of 8,192
entries in block RAM. Every code that reaches the throttle makes one entry,
ORBIT and HB included, in the tx_clk cycle after its decision. A code can
reach the throttle at most once per BX, and an entry is written in one cycle,
so a code in every BX loses no entry. Codes that never reach the throttle make
no entry: codes with more than one bit set (``MULTI_HOT_COUNT``), codes of bad
or suspect downlink frames, and codes whose BX falls in a drain or a tx reset.

Each entry is stamped with the orbit and BX of the downlink frame that carried
the code, as the rx counters numbered it. The crossing carries these numbers
with the code, so they equal the tx counters in the BX in which the code
leaves, which run L behind the rx counters.

The decision is sent (the code went to all 16 links) or rejected (the card was
busy). Busy is the only reason for which the throttle rejects a code. The
entry also records which busy conditions held at the decision, grouped as the
throttle combines them:

=========== ==============================================================
Cause       Set when, at the decision
=========== ==============================================================
holdover    the card is in holdover or switching into or out of it
calibration calibration has not finished, or the monitor has seen a change
downlink    the downlink is not in SYNC, the rx domain is in reset, or the
            crossing is not locked or missed this BX's entry
links       an enabled link is busy, not in SYNC, or being scanned, and
            none of the three causes above holds
=========== ==============================================================

An ORBIT or HB code is always sent, and its causes show whether the card was
busy when it passed.

Capture and trigger
~~~~~~~~~~~~~~~~~~~

Capture is armed by bit 0 (RUN) of ``HISTORY_CONTROL``, which is 1 after
reset, so the history runs from power-up. Writing RUN from 0 to 1 clears the
history and restarts it at entry number 0. Writing RUN to 0 freezes it.
Capture wraps: entry n is written to slot n modulo 8,192 and replaces entry
n - 8,192. ``HISTORY_COUNT`` gives the number of entries written since the
history was armed.

With bit 1 of ``HISTORY_CONTROL`` set, the history also triggers on a code. The
first entry after arming whose code bit is set in ``HISTORY_TRIGGER`` bits 15:0
and whose decision is enabled there (bit 16 sent, bit 17 rejected) becomes the
trigger entry. Its number is kept in ``HISTORY_TRIGGER_ENTRY``, bit 2 of
``HISTORY_STATUS`` is set, and capture stops after ``HISTORY_POST`` further
entries (0 to 8,175), so the trigger entry stays readable. Capture then stays
stopped, with RUN still 1, until you arm the history again by writing RUN to 0
and then to 1.

Reading the history
~~~~~~~~~~~~~~~~~~~

``HISTORY_READ`` word address 4s + w reads word w of slot s (s from 0 to
8,191).

==== =======================================================================
Word Contents
==== =======================================================================
0    orbit
1    11:0 BX, 20:16 trigger index (n + 1 for code bit n, as on the links),
     25:24 decision (1 sent, 2 rejected), 28 holdover, 29 calibration,
     30 downlink, 31 links
2    the entry count that this read saw (as ``HISTORY_COUNT``)
3    bit 31 set when the entry is valid, 30:0 entry number modulo 2^31
==== =======================================================================

A slot holds an entry when the history has wrapped or the slot is below the
entry count, unless it is one of the 16 slots that the writer fills next (slot
- count modulo 8,192 below 16). Those 16 slots always read as empty, while
capture runs and after it has stopped, so the newest 8,176 entries can be
read. A read of a slot without an entry returns 0 in words 0, 1 and 3. The
count that a read sees lags the writer by less than 50 ns, in which at most two
entries are written, so the guard of 16 slots keeps every read away from the
slot being written. This is what a read that meets the write pointer returns:
the slots just ahead of the writer read as empty, and the slots just behind it
hold the newest entries.

Word 3 is valid only if its slot held the same entry from the last read of
word 0 of that slot up to the read of word 3. Read the four words of an entry
in order, so that all four belong to the entry that word 3 numbers. When
capture passes the slot between the two reads, word 3 reads as 0 and you
should read the entry again, or skip it because it has been replaced.

The history keeps its entries and its count through tx, rx and eth resets. A
ctrl reset clears it, and capture restarts if RUN is 1. An eth_tx reset returns
``HISTORY_CONTROL`` to RUN = 1, which clears the history if it had been frozen
with RUN = 0, but keeps a history stopped by its trigger.

Fixed latency
-------------

The latency L is measured at the pins, from the first bit of the downlink frame
that carries a code to the first bit of the front-end frame that carries its
trigger index. L is 88 UI (182.96 ns), under the 200 ns limit (96 UI), for the
release, golden and upgrade images alike. L must be the same on all 16 links
within one UI, and the same after every reset, power cycle, image load and
clock loss.

BC0 on the front-end links follows the same latency: the frame that carries the
trigger index of the code at downlink BX ``b`` carries BC0 when ``b`` is 0. The
card's transmit bunch counter is the receive bunch counter delayed by L.

Resets
------

The card has five clock domains with their own resets, asserted asynchronously
and released through a two-stage synchronizer: rx (rx_clk), tx (tx_clk), ctrl
(ctrl_clk), eth_rx (eth_rx_clk) and eth_tx (eth_tx_clk). The ``reset_n`` pin and
the loss of ``osc_25m`` PLL lock reset all of them. The two eth domains and the
PHY (``phy_reset_n``) then stay in reset for a further 10 ms, which a PHY needs
after its supply and clock are stable. The tx, tx I/O and eth_tx resets drive a
register of their own in each unit (each link, for the link block), asserted
with the synchronizer and released one cycle after it, so that no reset net
spans the die. Every unit of a domain leaves reset in the same cycle.

========= =====================================================================
Domain    A reset of this domain alone
========= =====================================================================
rx        Delineation returns to HUNT and the rx counters and slot receiver
          clear. The crossing stops writing, so the tx side sends frames with no
          trigger index, and the card is busy. After the release the word
          phase, the crossing offset and L are restored without recalibrating
          tx_eclk.
tx        The link framers, return-link aligners, busy and upstream logic
          clear. Every link sends frames with no trigger and rescans its return
          link, and the card is busy until every enabled link is in SYNC.
          tx_eclk's phase and the divider decision are kept, so L is unchanged.
          The crossings between the tx and eth_tx domains empty, so the link
          messages and records in them are lost.
ctrl      The sequencer restarts and repeats the whole calibration, so the card
          is busy until it has finished. Register accesses in flight end with
          an error response.
eth_rx    The receive half of the MAC clears, and the frame being received is
          lost. The rest of the unit keeps running, so only datagrams that
          arrive during the reset are lost, and hosts repeat them.
eth_tx    The transmit half of the MAC, the IP layer, the register-protocol
          engine with its reply cache, the request queues and link senders, the
          record buffers and the eth registers clear. Datagrams in flight and
          frames waiting in the receive FIFO are lost. A request that has not
          yet left the card is never executed, but one already sent on a link
          can still execute once at the front-end (see `Register protocol`_).
          Request datagrams are answered RETRY_LATER for the repeat lifetime
          after the release. The trigger history keeps its entries.
========= =====================================================================

A ``SOFT_RESET`` write that sets bit 3 (eth_rx) or bit 4 (eth_tx) is answered
first, and the reset starts 200 us after the write, so that the reply datagram
can leave the card before the reset clears the MAC. The reply leaves in time
when the write is the last request of its datagram, ``LIMIT_RATE`` is at least
20,000,000 bytes per second and no ARP or echo requests arrive meanwhile. It
then waits at most 77 us for the limiter (1,538 wire bytes at 20 MB/s), about
43 us behind frames that the transmit arbiter sends first (the frame on the
wire, a push, an ARP and an echo answer, and up to three record datagrams), and
takes 12.3 us on the wire, about 135 us in all. If the reply is lost all the
same, the host repeats the datagram. After an eth_rx reset the repeat is
answered from the reply cache. After an eth_tx reset it meets the quarantine
and is answered RETRY_LATER until the host gives up, so the write is never
executed twice and the reset has taken place.

A tx or ctrl reset, every stop of the links by the sequencer and a
reconfiguration started by RECONFIGURE are preceded by a drain of 320 ns. In it
no new frame starts on any front-end link or on the
upstream pair, so the frames in flight leave whole and the lines then stay low
until the links run again. A front-end therefore never sees a frame cut in the
middle, which it could otherwise correct into a valid frame with a false
trigger. Codes whose BX falls in the drain or the reset are neither accepted
nor counted as rejected. Only ``reset_n`` and a loss of PLL_LOCAL lock stop the
links at once.

No port accepts a transfer while the logic behind it is in reset. A register
access to a domain in reset, or whose clock is absent, ends with an error
response after 256 ctrl_clk cycles, and a timed-out access is dropped and
never executed later.

Clock loss and holdover
-----------------------

The clock-loss detector in the ctrl domain watches a toggle of rx_clk (a loss is
seen within 8 ctrl_clk cycles, 160 ns) and counts rx_clk cycles against the
local oscillator over windows of 1,024 ctrl_clk cycles (frequency check, a
window is good within 500 ppm). On a loss the sequencer:

#. holds the rx domain in reset, so the crossing stops writing and every link
   sends frames with no trigger index, and asserts busy;
#. drains the links, then switches the DCSC to hold_clk in its non-glitchless
   mode and waits for PLL_TX lock, while the links stop;
#. restarts the tx dividers and repeats the tx calibration, then lets the links
   run with a free-running bunch counter, timing messages and no triggers.

When the recovered clock has passed the frequency check for 64 consecutive
windows, the sequencer switches the DCSC back, waits for lock, repeats the whole
calibration, and releases busy only when the phase codes and L are restored. No
trigger received before the loss is sent after it, since the crossing discards
entries whose write tag does not match. No host action is needed.

.. include:: register_protocol.rst

Error rates
-----------

.. include:: error_rates.rst
