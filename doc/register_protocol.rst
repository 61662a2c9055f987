Register protocol
-----------------

Hosts reach the card's registers, the front-end registers behind the 16 links,
the trigger history and the link statistics through one UDP port. A host packs
many requests into one request datagram, and the card answers with one reply
datagram that holds a reply for every request, in request order. Each datagram
carries the sequence number of its host endpoint. The card keeps the last reply
of each endpoint in a reply cache, so a repeated datagram is answered again and
never executed again. Requests for a front-end travel in the link's message
channel with their own link sequence number, and the front-end de-duplicates
them the same way. Every request is executed at most once, and a request whose
reply says it was not executed will never be executed later.

The engine that runs the protocol, the reply cache, the per-link request queues
and the link senders belong to the eth domain and run on eth_tx_clk (125 MHz).
Only finished link messages cross into the tx domain, and only finished
replies come back, so a reset of the tx domain alone loses nothing but link
messages in flight, which the link timer covers.

Ethernet and IP
~~~~~~~~~~~~~~~

The card's gigabit port is an RGMII interface to a PHY on the board, at
1000 Mb/s full duplex. The card has no MDIO master, so the PHY must come up on
its straps at 1000 Mb/s full duplex, with its own delay on the receive clock
and none on the transmit clock, as the RGMII timing of *Ports, registers and
clock crossings* requires. The card's addresses are eth block registers:
MAC_ADDRESS_HIGH and MAC_ADDRESS_LOW (02:4E:54:54:43:00 after reset) and
IP_ADDRESS (192.168.1.10).

The MAC takes a frame from its start frame delimiter (SFD, 0xD5). The preamble
before it may be shortened or missing, but every byte before the SFD must be
0x55. The frame runs from the destination address to the end of the FCS, and
the MAC counts it once, in the first row of this table that applies.

==================== ==========================================================
Counter              Frame
==================== ==========================================================
RX_RUNT_COUNT        fewer than 64 bytes
RX_OVERSIZE_COUNT    more than 1,518 bytes, which includes a VLAN-tagged frame of
                     full size
RX_FCS_ERROR_COUNT   a bad FCS, or RX_ER anywhere in the frame
RX_DROP_COUNT        no room for the frame in the receive buffer
RX_FRAME_COUNT       every other frame, which is passed on
==================== ==========================================================

A burst of RX_DV that ends before its SFD, or that has a byte other than 0x55
before it, is counted in RX_BAD_START_COUNT and nothing else. Between frames
the card keeps the RGMII in-band status in ETH_STATUS.

Frames cross from eth_rx_clk to eth_tx_clk through a receive buffer of 4,096
bytes in block RAM. A frame takes its length without the FCS plus 2 bytes, and
it is passed on only when it has been received whole and found good. A frame
that does not fit is dropped whole. The IP layer reads the buffer at one byte
per eth_tx_clk cycle and keeps up with back-to-back frames at the line rate, so
the buffer fills only while the register-protocol engine holds back request
datagrams.

The IP layer looks only at frames sent to the card's MAC address or to the
broadcast address, and answers these.

======================================== =====================================
Frame                                    Answer
======================================== =====================================
ARP request (hardware type 1, protocol   ARP reply to the sender's hardware and
0x0800, lengths 6 and 4, operation 1)    protocol addresses in the request
for the card's IPv4 address
ICMP echo request (type 8, code 0) to    echo reply (type 0) with the same
the card's IPv4 address                  identifier, sequence number and data
UDP datagram to port 50010 of the        its payload goes to the engine, with
card's IPv4 address                      the sender's MAC and IPv4 addresses
                                         and port
======================================== =====================================

An IPv4 packet must have version 4, a 20-byte header without options, a total
length from 28 bytes to what the frame holds, no fragmentation (MF clear and
offset 0, while DF is not looked at) and a good header checksum. A UDP length
must be from 9 bytes (an empty datagram is not passed on) to the IPv4 payload
length, and the bytes after it are ignored. An echo request must have a good
ICMP checksum. A packet that breaks a header rule is counted in IP_ERROR_COUNT
whatever its destination address, because a bad header cannot be trusted, and
so is a packet to the card's address with a bad UDP length or ICMP checksum.
The card does not check the UDP checksum of a
request, because it passes the payload on while the frame is still arriving;
the FCS protects it.

The card keeps one ARP answer and one echo answer at a time. The ARP answer
is kept until its frame starts and the echo answer until its frame has been
sent, because the echo data stays in the card's buffer. A request that
arrives while its answer is kept is dropped, and the host repeats it. Echo data of up to 1,472 bytes is answered,
which covers every echo request in an unfragmented 1,500-byte packet. Every
other frame is counted in IP_IGNORED_COUNT: another destination address or
type, another IPv4 address, protocol or UDP port, any ICMP message but an echo
request, any ARP message but a request for the card, and a request dropped for
a kept answer.

Everything the card sends is a frame of at least 60 bytes before the FCS (the
MAC pads shorter ones with zeros) with the FCS, after a 7-byte preamble and the
SFD, and followed by at least 12 bytes of idle. Datagrams are UDP from port
50010 of the card's address, with an IPv4 header of version 4, header length
5, type of service 0, DF set, time to live 64 and a header checksum, and a UDP
checksum of 0, which IPv4 allows for "no checksum". The identification field
counts up by one for every IPv4 packet sent, echo replies included. The
transmit side takes a waiting record datagram first, then an ARP answer, an
echo answer, a statistics push, and a reply last, which waits for the limiter
(see `Byte-rate limiter and Ethernet budget`_). Each frame starts only after
the one before it has left, so the order of frames on the wire is the order in
which they were taken.

At 10 or 100 Mb/s the PHY drives ``rgmii_rxc`` at 2.5 or 25 MHz and puts each
nibble on both of its edges. The card still takes a byte per clock, so every
nibble arrives doubled: the preamble still reads 0x55, but the SFD reads 0xDD.
Every frame is then counted in RX_BAD_START_COUNT and nothing is answered.
The card keeps sending with the timing of 1000 Mb/s, which such a PHY cannot
pass on, so nothing it sends reaches a host either. ETH_STATUS shows the speed
when the PHY sends in-band status. Strap the PHY to advertise 1000BASE-T full
duplex only.

An eth_rx reset loses the frame being received and the frames waiting in the
receive buffer, while a frame that the IP layer has begun to read is read to
its end. An eth_tx reset empties the receive buffer and the kept ARP and echo
answers, fills the limiter's bucket, and cuts a frame that is being sent,
which the host drops for its FCS. In either case the receive side takes frames
again from the first SFD after both sides have agreed that the buffer is
empty, a few cycles after the later of the two resets ends.

Datagrams
~~~~~~~~~

The card listens on UDP port 50010 of its IPv4 address and answers from that
port to the source address and port of the request. Fields are big-endian. A
datagram starts with an 8-byte header.

====== ==== ================== ==============================================
Byte   Size Field              Value
====== ==== ================== ==============================================
0      2    magic              0x5454
2      1    version            1
3      1    count              number of requests, 1 to 120
4      2    sequence number    chosen by the host endpoint
6      1    header status      0 in a request, see below in a reply
7      1    reserved           0
====== ==== ================== ==============================================

Each request is 12 bytes.

====== ==== ================== ==============================================
Byte   Size Field              Value
====== ==== ================== ==============================================
0      1    opcode             see below
1      1    link               0 to 15 for front-end requests, else 0
2      2    words              words to read for block reads, else 1
4      4    address            word address
8      4    data               write data, else 0
====== ==== ================== ==============================================

====== ============== ========================================================
Code   Opcode         Action
====== ============== ========================================================
0x01   REG_READ       read a card register
0x02   REG_WRITE      write a card register
0x11   FE_READ        read a front-end register (16-bit address) on the link
0x12   FE_WRITE       write a front-end register on the link
0x21   HISTORY_READ   read ``words`` words of the trigger history
0x22   STATS_READ     read ``words`` words of the link statistics
====== ============== ========================================================

A reply datagram repeats the header with the same sequence number and count,
and with the header status filled in. When the status is ACCEPTED, one reply
per request follows, in request order. A reply has the request's layout, with
the status in byte 1, the number of words returned in bytes 2 and 3, and the
first word read (or the write data) in bytes 8 to 11. A block read appends its
remaining words after its reply. A RETRY_LATER or MALFORMED reply is the header
alone.

The card computes the size of the reply before it executes anything, as
8 + the sum over requests of (12 + 4 x (words - 1)) bytes. A datagram whose
reply would exceed 1,472 bytes, the largest UDP payload of an unfragmented
1,500-byte IPv4 packet, is answered MALFORMED, as is one with a bad magic,
version, count or length, or an unknown opcode. Such a datagram is not cached
and not executed, and it takes no cache entry.

====== ============== ========================================================
Value  Header status  Meaning
====== ============== ========================================================
0      ACCEPTED       the replies follow, from execution or from the cache
1      RETRY_LATER    nothing was executed, and the same datagram should be
                      sent again with the same sequence number
2      MALFORMED      nothing was executed, and the datagram must not be sent
                      again
====== ============== ========================================================

====== ============== ========================================================
Value  Status         Meaning
====== ============== ========================================================
0      OK             executed once
1      QUEUE_FULL     not executed, and to be sent again in a new datagram
2      TIMEOUT        executed at most once, and will not be executed later
3      RESET          as TIMEOUT, for an access during which the front-end was
                      reset or the link lost its synchronization
4      UNAVAILABLE    not executed, because the link is not synchronized
5      REFUSED        not executed, because of a bad address or a guard
====== ============== ========================================================

Every request status is final. A host must never repeat a datagram to retry one
of its requests, because the repeat returns the cached reply. It sends the
request again in a new datagram instead.

Host endpoints
~~~~~~~~~~~~~~

An endpoint is one source IPv4 address and UDP port. Each endpoint has one
datagram outstanding at a time (stop-and-wait), and every new datagram takes
the next sequence number. A new endpoint may start at any sequence number. The
host repeats a datagram with the same sequence number when no reply has come
within its retry timeout, and it counts a RETRY_LATER answer as no reply. It
gives up a fixed time after the first transmission, whatever answers it got,
and then reports the outcome of the datagram as unknown. An endpoint that
restarts must not send from the same address and port within the repeat
lifetime, so a restarted program binds a new source port.

=================================== ========== ===============================
Host parameter                      Value      Rule
=================================== ========== ===============================
Retry timeout T_r                   50 ms      longer than T_exec plus the
                                               round trip
Repeats N_r                         3
Give-up time T_give                 200 ms     (N_r + 1) x T_r
=================================== ========== ===============================

Reply cache
~~~~~~~~~~~

The cache has four entries. An entry holds an endpoint, the newest sequence
number accepted from it, a busy flag, a lapse timer, and the datagram's reply
(up to 1,472 bytes). The entry is busy from the acceptance of a datagram until
its reply has left the engine, and while a cached reply is sent again. The
four replies take three DP16KD block RAMs, which hold 1,536 words of 32 bits,
and entry e starts at word 368 e. A sequence number s is newer than n when
(s - n) mod 65,536 lies between 1 and 32,767.

============================================= ==================================
Request datagram from endpoint P, sequence s  Action
============================================= ==================================
within the quarantine after a reset           RETRY_LATER
P has an entry, s = newest, entry idle        send the cached reply again
P has an entry, s = newest, entry busy        drop, the reply follows
P has an entry, s newer, entry idle           execute s, which becomes newest
P has an entry, s newer, entry busy           RETRY_LATER
P has an entry, s older than newest           drop
P has no entry, an entry is free              take the entry, execute s
P has no entry, all four entries live         RETRY_LATER
============================================= ==================================

The lapse timer restarts when the entry is taken, when a datagram is executed
or answered from it, when its datagram completes, and when its reply has left
the engine. The entry is freed when
the timer reaches the repeat lifetime L while the entry is idle. While all four
entries are live, a fifth endpoint gets RETRY_LATER and nothing of its datagram
is executed. Note that an ordinary least-recently-used cache would evict an
entry here instead, and the evicted host's repeat would then be executed a
second time.

L must outlast every copy of every datagram that the entry has accepted. The
host sends copies for at most T_give after the first one, and a copy lives in
the network for at most D_max. The entry's last use is no earlier than the
arrival of the first copy, so L > T_give + D_max guarantees that no copy
arrives after the entry is freed.

=================================== ========== ===============================
Quantity                            Value      Source
=================================== ========== ===============================
Host give-up time T_give            200 ms     host parameters
Longest life of a datagram D_max    50 ms      assumed for the counting-room
                                               network
Repeat lifetime L                   500 ms     twice T_give + D_max
=================================== ========== ===============================

A reset of the eth domain, and the configuration of a new image, empties the
cache. For L after the release the engine answers every request datagram with
RETRY_LATER. A host that is still repeating a datagram sent before the reset
gives up within that time, so a datagram executed before the reset is never
executed again after it.

The window is one datagram per endpoint because a cache entry that holds one
reply covers only stop-and-wait. With two datagrams in flight, the first one's
reply is overwritten by the second's, and a repeat of the first can no longer
be answered from the cache. The message model shows this with one cached reply
and passes with two, but two replies per endpoint would take six block RAMs of
the ten that the Ethernet unit has. Stop-and-wait still leaves the limiter as
the bound. With about 80 us per exchange of full datagrams, one endpoint
carries about 1.5 M requests per second, and four endpoints exceed the 4 M
replies per second that the limiter passes.

Request execution
~~~~~~~~~~~~~~~~~

The engine receives the whole request datagram into a buffer of one DP16KD and
checks it before anything is executed. Besides the faults listed under
`Datagrams`_, a datagram is MALFORMED when a request that is not a block read
has a word count other than 1, when a block read has a word count of 0, and
when a front-end request names a link above 15. A MALFORMED or RETRY_LATER
answer repeats the count and the sequence number as they were received, with 0
for a byte that a short datagram did not hold.

An accepted datagram is executed in request order.

=================== ============================= ===========================
Opcode              Execution                     Status other than OK
=================== ============================= ===========================
REG_READ, REG_WRITE addresses 0x0400 to 0x04FF on REFUSED for an address above
                    the eth block, every other    0xFFFF, an unmapped
                    address on the register bus   address, a write to a
                                                  read-only register or a
                                                  refused value, TIMEOUT when
                                                  the register bus timed out
FE_READ, FE_WRITE   placed in the queue of the    QUEUE_FULL, or the status
                    link                          from the link sender, or
                                                  REFUSED without queueing
                                                  for an address above 0xFFFF
HISTORY_READ        history words ``address`` to  REFUSED, with nothing read,
                    ``address + words - 1``, in   when the range goes past
                    increasing order              word 32,767
STATS_READ          word i is a register bus read REFUSED, with nothing read,
                    of 0x1100 + i, in increasing  when the range goes past
                    order                         word 255, and the status of
                                                  the first read that fails,
                                                  which ends the block
=================== ============================= ===========================

The word count of a reply gives the words read, or 1 for a write that ended
OK, and is 0 otherwise. Bytes 8 to 11 hold the first word read, or the write
data of a write whatever its status, and 0 for a read that returned nothing. A
block read that stops early or is refused returns 0 in the words it did not
read, so every reply keeps the size computed before execution.

Card register accesses run one at a time, each waiting for its answer. The
statistics push shares the register bus, and while a datagram waits for the
bus the push takes at most every second access.

A front-end request is placed in the queue of its link, which holds 256
requests. The engine keeps one credit counter per link, takes a credit for
every request it queues and gets it back when the request completes. A request
that finds no credit ends with QUEUE_FULL. Once a request for link n has ended
with QUEUE_FULL, every later request of the same datagram for link n ends with
QUEUE_FULL too, even if a credit has come back meanwhile, so that the requests
that did execute on a link are always a leading part of that link's requests
in the datagram. Requests for different links proceed in parallel, and their
replies are put in request order. The datagram completes when its last request
has completed, and its reply is then cached and sent.

The longest execution T_exec follows from the queue. A request waits behind at
most 255 others. Each one takes at most two link timer periods in WAIT, and a
give-up adds the SYNC that follows it, which ends within one more period in
SYNCING before the next request is sent or ends. With periods of at most 21 us,
T_exec is at most 256 x 3 x 21 us = 16.1 ms, well under the 50 ms retry
timeout.

Front-end links
~~~~~~~~~~~~~~~

The card sends SC_REQUEST messages in the front-end message channel, and the
front-end answers with SC_REPLY messages in the return channel, as the frame
specification lays them out. Each link has one request in flight at a time.

=============== ============================================================
Field value     Meaning
=============== ============================================================
operation 1     read
operation 2     write
operation 3     SYNC: forget the kept reply and answer OK
reply status 0  OK, the data field holds the read value or the written data
reply status 1  NOSYNC: the front-end is not synchronized, nothing executed
reply status 2  refused: bad address, nothing executed
=============== ============================================================

A front-end keeps the link sequence number and the reply of the last request it
executed. A request with that same sequence number is answered with the kept
reply and is not executed again. Any other sequence number is executed. After
its own reset a front-end answers every request with NOSYNC until it receives a
SYNC. A front-end answers every request within 4 us.

The card's link sender has four states.

=========== ===================================================================
State       Behaviour
=========== ===================================================================
DRAIN       Entered at reset. After one link timer period the sender sends
            SYNC and goes to SYNCING.
SYNCING     A SYNC reply goes to IDLE. When the timer runs out, the SYNC is
            sent again with the same sequence number and the request at the
            head of the queue, if any, ends with UNAVAILABLE.
IDLE        The request at the head of the queue is sent with the next link
            sequence number, and the sender goes to WAIT.
WAIT        A reply with the request's sequence number completes it. NOSYNC
            ends it with RESET and sends SYNC. The first time-out sends the
            request again with the same sequence number, and the second ends
            it with TIMEOUT, advances the sequence number and sends SYNC.
=========== ===================================================================

The link timer is 20 us. Because it is longer than the worst round trip, a
request that has timed out twice is no longer in the link. It was either lost,
or executed with its reply lost, and it cannot execute later. The SYNC after a
give-up is needed because the front-end may still hold the reply of an older
request with the same sequence number. Without it, a give-up on a lost request
followed by a new request whose sequence number matches the kept one would
return the old reply as the new request's reply. The DRAIN wait keeps replies
sent before a reset of the eth domain from meeting the new SYNC. Any message
that the sender's state does not expect is counted in the link's protocol
error counter and dropped, and the message model shows that a front-end which
follows these rules never causes one.

The round trip only holds for a message that the link block can send, so the
link block tells the senders when its framers take requests. They do not while
the links drain, during a tx reset and until the TIMING sender has measured one
orbit from two BX 0 after it. When the crossing locks, the bunch count jumps to
the BX 0 of the downlink. That BX 0 ends no orbit and is not measured, because
the framers would otherwise take the cut orbit as the orbit length and hold a
request back for most of the next orbit, far longer than the link timer. The
wait is therefore up to one orbit after the lock, and up to about two orbits
after a tx reset (178 us at 3,564 BX). Every link start has this wait: at
power-up, after every tx reset and on entering and leaving holdover. The level
crosses into eth_tx_clk through two flops. A message that falls due while the
link block does not take requests is not sent, and the sender goes on as though
the link had lost it. A sender in DRAIN or SYNCING therefore sends its SYNC
within one timer period after the link block opens, and one SYNC leaves per
link start. A request that falls due meanwhile ends with TIMEOUT and the
requests behind it with UNAVAILABLE, as on a silent link, so T_exec holds
whatever the link block does. A message that was already in the link block
when it stopped is lost with the tx reset, and one already on the line is
executed at the front-end within 4 us while its reply is lost as the return
links restart. The timer covers both.

=============================================== ========
Worst link round trip                           Time
=============================================== ========
Wait for the next orbit's TIMING message to end 2.3 us
SC_REQUEST with its idle byte, 44 BX            1.1 us
Front-end response                              4.0 us
ACK and BUFFER messages ahead of the reply      0.4 us
Two TRACKs with their gaps and waits, 104 BX    2.6 us
SC_REPLY, 10 symbols                            0.3 us
Clock-domain crossings, both ways               0.4 us
Total                                           11.1 us
=============================================== ========

The 20 us timer leaves a factor of 1.8 over this. The table counts two gaps,
each with the 10 frames that a message may wait before its TRACK, although
even at the shortest tracking interval the reply's path has room for only
one. The front-end response includes no tracking gap, since a gap delays only
what is sent after it.

Each sender keeps its link sequence number, which is 0 after an eth_tx reset,
and its link timer. The timer counts ticks of 1 us, so it runs out 20 to 21 us
after it starts. A request goes out as SC_REQUEST with operation 1 or 2 and the
request's address and data. A SYNC goes out with address and data 0, and the
front-end's reply to it carries the SYNC's sequence number and status OK. The
sequence number advances when a request ends and when a SYNC reply is taken, so
a SYNC and a request never share a number. A reply that arrives after the timer
has run out (for instance one that its front-end sent late) is then counted
and dropped and never completes another message. A link's
replies arrive in the order in which its front-end sent them, so by the time a
late reply arrives the number has moved on by at most two (a SYNC reply and a
give-up). A two-bit number would be enough, and the 8-bit field of SC_REQUEST
also makes traces easier to read. The sender takes only the replies in the
table below. It counts every other reply in ``LINK_ERROR_COUNT`` of its link
and drops it, except in DRAIN, where replies sent before an eth_tx reset are
expected and dropped without being counted.

=========== ================================================================
State       Reply taken
=========== ================================================================
DRAIN       none
SYNCING     the SYNC's sequence number with status OK
IDLE        none
WAIT        the request's sequence number with status 0, 1 or 2
=========== ================================================================

The 16 queues of 256 requests are held in block RAM. An entry keeps the
operation, address, data and the engine's tag of its request until the request
completes. A completion carries the write data of a write, whatever its status,
the front-end's data of a read that ended OK, and 0 for any other read.

One sequencer serves the 16 senders, one event at a time. Replies waiting in the
crossing from the tx domain take turns with the links that have a request to
send or a timer that has run out, which the sequencer visits in order, so a
front-end that floods its return channel with replies cannot hold up the
timers of the other links. An event takes four eth_tx_clk cycles, so
completions are at least four cycles apart and a link waits at most about 1 us
for its turn.

A message that finds the crossing into the tx domain closed by a tx reset is
lost, like a message lost on the link, and the timer covers it. In the link
block every link keeps its replies in a buffer of two, apart from its records,
and the link block hands over a reply and a record of a link independently,
one of each every 16 tx_clk cycles (133 ns). A reply therefore waits at most
one visit for its hand-over, whatever else its front-end sends (see
`Return-record rate`_). A front-end that follows the protocol has one reply
in flight, so a reply that finds both places taken is dropped and counted in
``RECORD_DROP_COUNT``. During an eth_tx reset the reply crossing is closed and
each link holds the first two replies that arrive. They are handed over
within 133 ns of the release, and the senders, which are then in DRAIN, drop
them without counting.

Registers in other clock domains
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A card register access crosses from the eth domain to the register decoder in
the ctrl domain, and from there into the rx or tx domain, with a four-phase
request and acknowledge handshake. The request, address and data stay stable
until the acknowledge is seen, and the request then falls until the acknowledge
falls. The bus times an access out after 256 ctrl_clk cycles, which is longer
than any access to a running domain, so the timer only runs out while the
target domain is stopped or in reset. The access then ends with TIMEOUT.

A stopped domain can still hold the acknowledge of an access that executed just
before its clock stopped. After a time-out the bus therefore starts no further
access to that domain until it has seen the domain in reset with its acknowledge
low. Without this wait, the next access takes the stale acknowledge as its own
and reports OK for a request that was never executed. With the clock-loss
detector's bound of 8 ctrl_clk cycles, this needs a target that answers within
a few cycles of the bus timer, which the rx and tx domains cannot do, but the
wait costs nothing and does not depend on either figure.

A domain whose clock is lost is held in reset, and the reset clears its side of
the handshake, so a request that it sampled before its clock stopped cannot be
executed when the clock comes back. The sequencer releases the reset only after
64 good frequency-check windows, long after any time-out. A reset of the eth
domain also clears the far side of every handshake that the engine drives.
Otherwise a domain that had sampled the request would execute an access with
the reset values of the address and data registers.

The engine reaches the register bus through a bridge whose far side runs on
ctrl_clk and is reset by the eth_tx reset as well. An access that had already
entered its domain when that reset came still ends on the bus within 256
ctrl_clk cycles, and its answer must not be taken for the next access. After
every release of its reset the far side therefore starts no access for 512
ctrl_clk cycles (10.24 us), and it ignores any answer while it has no access of
its own on the bus. An access that the engine starts in the first cycle after
an eth_tx reset thus reaches the bus about 10 us later and then runs as usual.
The bridge tells the engine whether an error answer was the bus time-out
(TIMEOUT) or a refusal (REFUSED).

Request pipeline
~~~~~~~~~~~~~~~~

The engine reads each datagram as a stream of tokens, one header token followed
by one token per request, at most one token per cycle, with stalls allowed
anywhere. Every token passes three stages.

======== ===================================================================
Stage    Work
======== ===================================================================
1 read   A header compares its endpoint with the four cache entries and keeps
         the match, the entry's newest sequence number and busy flag, and the
         free entries. A request keeps its link's credit count and whether a
         request of its datagram for that link has already been refused.
2 decide A header takes its action from the cache table above and, for an
         accepted datagram, sets the current-datagram register (accepted
         flag and entry). A request reads the current-datagram register and
         decides to queue, refuse or skip.
3 write  A header writes its entry. A request takes its credit and queues, or
         sets its link's refusal flag and writes QUEUE_FULL.
======== ===================================================================

Stage 1 reads the tables as they stand at the end of its cycle, so it sees the
stage 3 write, the credit returns, the completions and the lapses of that same
cycle. Stage 2 then corrects its copy for the token in stage 3: it subtracts
one credit when that token is a request queued on the same link, and it takes
the refusal when that token is a refused request of the same datagram and link.
These are the only bypasses. Two headers never sit in adjacent stages, because
every datagram has at least one request, so a header needs no bypass.

The credit counters and the per-entry count of outstanding requests are updated
in place. A queue and a completion in the same cycle add their changes, and
stage 3 never writes back a value that stage 1 read. An entry does not lapse in
a cycle in which a header in stage 2 matched it or a header in stage 3 writes
it.

The pipeline model shows what each of these rules prevents. When stage 1 reads
before the write of its cycle, a datagram followed at once by its own duplicate
takes two entries and is executed twice. Without the credit bypass, two
requests are queued on one credit. Without the refusal bypass, a request is
queued after an earlier request of its datagram was refused. Without the lapse
guard, a new datagram of an endpoint is written into its entry in the cycle
after the entry lapsed, when another endpoint may already have taken it.

In the engine a token enters stage 1 only when the stages behind stage 3 can
take it and every token ahead of it, so a token never waits inside a stage and
every stall is a bubble before stage 1, as in the pipeline model. Stage 3 hands
its work to an executor through a queue of eight items, and the executor
queues, executes or refuses the requests in order. The engine takes one
datagram at a time. The header of the next datagram enters stage 1 only when
the previous datagram has left stage 3 and the executor has finished its
requests, and a MALFORMED datagram never enters the pipeline. A front-end
completion returns its credit in the cycle in which it arrives, and it writes
its status and data into the cached reply through a queue of 16 completions,
two cycles each. sc_links completes at most one request every two cycles, so
the queue never holds more than one completion.

Statistics push
~~~~~~~~~~~~~~~

Every STATS_PERIOD orbits of the tx orbit counter, the engine reads the 256
statistics words (registers 0x1100 to 0x11FF) through the register bus and
sends them in one push datagram from port 50010 to MONITOR_MAC, MONITOR_IP and
MONITOR_PORT. A STATS_PERIOD or MONITOR_PORT of 0 stops the push. A push that
falls due while the previous push is still being read or sent is skipped, so a
period shorter than the time to read 256 registers gives fewer pushes than it
asks for. While a datagram waits for the register bus, the push takes at most
every second access. The push bypasses the byte-rate limiter.

====== ===== ================== ===========================================
Byte   Size  Field              Value
====== ===== ================== ===========================================
0      2     magic              0x5450
2      1     version            1
3      1     reserved           0
4      2     sequence number    pushes sent since the eth reset, modulo
                                65,536
6      1     header status      0, or 1 when a read failed
7      1     reserved           0
8      1,024 words              word i is register 0x1100 + i, and 0 when
                                its read failed
====== ===== ================== ===========================================

The push datagram has a payload of 1,032 bytes and takes 1,098 bytes on the
wire. At the default STATS_PERIOD of 1,125 orbits it is sent 10.0 times per
second, 11 kB/s.

Resets and the protocol
~~~~~~~~~~~~~~~~~~~~~~~

=========== ==================================================================
Reset       Effect on the protocol
=========== ==================================================================
eth         The cache, the queues, the credits and the link senders clear, and
            so does the far side of every register handshake. Link senders
            start in DRAIN. Request datagrams get RETRY_LATER for L. A request
            whose SC_REQUEST was already on the link may still execute once at
            the front-end, and its host never gets a reply for it.
ctrl        Accesses to ctrl registers in flight time out. The protocol state
            is kept.
tx, rx      Link messages in flight are lost and the link timer covers them.
            After a tx reset the senders send nothing until the link block
            takes requests again. Register accesses to the domain time out
            and are not executed later.
front-end   The front-end answers NOSYNC, the request in flight ends with
            RESET, and the link sender resynchronizes.
=========== ==================================================================

Record datagram
~~~~~~~~~~~~~~~

The card reports the ACK and BUFFER records that the front-ends send to a
monitor host, as one record datagram per orbit that holds a summary of every
link. The link block hands each ACK record to the Ethernet unit once it has
decoded it, and the BUFFER records that a link has sent since its last
hand-over as one group (see `Return-record rate`_). The start of every tx orbit
(BX 0 of the tx orbit counter) travels through the same crossing as an orbit
mark, so every record belongs to the orbit in which the link block handed it
over. At each mark the unit closes the orbit that has ended and queues its
datagram. The datagram goes from port 50010 to ``MONITOR_MAC``, ``MONITOR_IP``
and ``MONITOR_PORT`` as they stood when its orbit began, and the transmit
arbiter sends it ahead of every other frame that waits. Fields are big-endian,
and a 16-byte header comes first.

====== ==== ================== ===============================================
Byte   Size Field              Value
====== ==== ================== ===============================================
0      2    magic              0x5452
2      1    version            2
3      1    reserved           0
4      4    orbit              tx orbit number of the orbit summarized
8      2    count              summaries that follow, always 16
10     2    dropped            records of this orbit that were not summarized,
                               saturating at 65,535
12     4    sequence number    record datagrams sent since the eth_tx reset,
                               the first one 0
====== ==== ================== ===============================================

A summary of 16 bytes follows for each link, link 0 first, whether or not the
link sent a record in the orbit. A field that no record of the orbit set is 0.

====== ==== ================== ===============================================
Byte   Size Field              Value
====== ==== ================== ===============================================
0      1    link               0 to 15
1      1    status and flags   bits 7:4 status of the last ACK, bits 3:0 flags
                               of the last BUFFER
2      2    ACK count          ACK records in the orbit, saturating at 65,535
4      4    first ACK orbit    acknowledged orbit of the first ACK
8      4    last ACK orbit     acknowledged orbit of the last ACK
12     2    BUFFER count       BUFFER records in the orbit, saturating at
                               65,535
14     1    last level         buffer level of the last BUFFER
15     1    highest level      highest buffer level of the orbit
====== ==== ================== ===============================================

A front-end acknowledges each heartbeat frame once, and a heartbeat frame is at
least one orbit long, so a link has at most one ACK in an orbit unless its
acknowledges came late. The count and the first and last orbit then show which
heartbeat frames were acknowledged. The buffer status is a level, for which the
last and the highest value of the orbit are what a monitor needs.

The datagram has a payload of 16 + 16 x 16 = 272 bytes and 338 bytes on the
wire, whatever the front-ends send, so the record rate of the card is fixed at
one datagram per orbit. The summaries are kept in two banks, one collecting the
orbit in progress, the other holding a closed orbit until the last byte of its
datagram has left.

* An orbit is collected when ``MONITOR_PORT`` is not 0 at its mark and a bank
  is free. Otherwise its records are dropped and it gets no datagram, so a
  change of the monitor settings takes effect with the next orbit.
* Records handed over before the first mark after an eth_tx reset belong to no
  orbit and are dropped.

Every dropped record is counted in ``RECORD_LOST_COUNT``, and every datagram
sent in ``RECORD_DATAGRAM_COUNT``. The summaries never raise busy and never
hold up the link block, which hands over records at its full rate whatever the
Ethernet unit does.

The datagram takes 338 bytes on the wire, 2.7 us at 1 Gb/s. It waits for at
most one frame that is already on the wire (12.3 us for the largest), so it has
left 15 us after its mark, within the next orbit for orbits of at least 600 BX.
While the transmitter is held up (an Ethernet stall), one closed orbit waits in
each bank, and the orbits that start meanwhile find no free bank, so their
records are dropped and counted. A tx reset empties the crossing, and an orbit
mark lost with it leaves the records of two orbits in one datagram, which
carries the number of the earlier one.

Byte-rate limiter and Ethernet budget
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A UDP datagram with a payload of P bytes occupies max(P + 28, 46) + 38 bytes on
the wire: 20 bytes of IPv4 header and 8 of UDP header, padded to the 46-byte
minimum Ethernet payload, plus 8 bytes of preamble, 14 of Ethernet header, 4 of
FCS and 12 of inter-frame gap.

Reply datagrams (including history and statistics reads) pass the byte-rate
limiter. It is a token bucket in eth_tx_clk that gains ``LIMIT_RATE`` bytes per
second (default 50,000,000) and holds at most 3,076 bytes, two of the largest
frames. A reply frame starts only when the bucket holds its wire size, which is
then taken from the bucket. Over any interval T the limited wire bytes are
therefore at most LIMIT_RATE x T + 3,076. Acknowledge and buffer records, the
statistics push and ARP answers bypass the limiter, and the transmit arbiter
sends a waiting record datagram before the next reply. While replies are held,
the engine stalls when its reply buffer is full, and datagrams that then find
the receive buffer full are dropped and counted in ``RX_DROP_COUNT``. Hosts
repeat them.

==================================== ======== ======== =========== ===========
Traffic                              Payload  Wire     Datagrams   MB/s on
                                     (bytes)  (bytes)  per second  the wire
==================================== ======== ======== =========== ===========
Record datagram, one per orbit       272      338      11,245      3.801
Replies, history and statistics      any      any      limited     50.000
reads
Statistics push, once per 1,125      1,032    1,098    10          0.011
orbits
Total                                                              53.812
==================================== ======== ======== =========== ===========

The total is 43.0% of the 125 MB/s line, which leaves a margin of 71.2 MB/s
(57.0%). ARP and ICMP echo answers are left out, since the card sends them only
as hosts ask for them. The record row holds whatever the front-ends send,
because the record datagram summarizes each link's records of an orbit, as the
next section shows.

The limiter's rate in replies depends on packing.

=================================== ========= ========= ============ ===========
Datagram                            Payload   Wire      Reply        Replies
                                    (bytes)   (bytes)   datagrams/s  per second
=================================== ========= ========= ============ ===========
One request                         20        86        581,395      581,395
120 requests                        1,448     1,514     33,025       3,963,012
=================================== ========= ========= ============ ===========

Request datagrams of one request can arrive at up to 1,453,488 per second, two
and a half times what the limiter lets through, so the saturation test floods
the card with them as well as with full datagrams. The test passes when the
limited wire bytes stay within LIMIT_RATE x T + 3,076 over every window, the
record datagram of every orbit leaves within that orbit, and every reply
matches its request.

Return-record rate
^^^^^^^^^^^^^^^^^^

A front-end can fill its return channel with messages. Each message is followed
by one idle frame, and every tracking period starts with a TRACK message and
its gap, 42 frames together. A message may start until the period is over, so a
period grows by up to one message. The table gives the most messages of one
kind that a link can send, for the shortest tracking period (128 frames) and
for the longest (8,192 frames), in which the TRACK costs 0.5% of the channel.
The default period of 4,096 frames gives figures within 1% of the longest.

============ ========== ============ ============= ============ =============
Message      Frames     Per second,  Per orbit,    Per second,  Per orbit,
             with idle  128 frames   128 frames    8,192 frames 8,192 frames
============ ========== ============ ============= ============ =============
BUFFER       5          5.465 M      486           7.975 M      709
ACK          9          3.036 M      270           4.430 M      394
SC_REPLY     11         2.466 M      219           3.625 M      322
============ ========== ============ ============= ============ =============

The worst case for the records is every link sending one ACK per orbit (the
shortest heartbeat frame) and BUFFER messages in every other slot. That is 485
records per link and orbit with 128-frame periods and 708 with 8,192-frame
periods, 7,763 and 11,330 for the card, or 87.3 M and 127.4 M records per
second. Sent as raw records of 8 bytes in full datagrams, at 8.45 wire bytes per
record, they would need 738 MB/s and 1,077 MB/s, 5.9 and 8.6 times the line.
The summary of the record datagram folds any number of records of a link into
its 16 bytes, so the worst case costs the same 3.8 MB/s as an idle link, and
the budget keeps its margin of 57% whatever the front-ends send. Nothing is
dropped for lack of room, only detail: the count of each kind, the first and
last acknowledged orbit and the last and highest level stand for the records
of the orbit.

SC_REPLY messages do not add to this. They go to the link senders, which keep
one request in flight per link.

The link block keeps up with every link at once. Each link queues its ACK
records in block RAM (512 records) and folds its BUFFER records into one
group, which holds their count (up to 65,535), the highest and the last level
and the last flags, as the summary of the record datagram would hold them.
The link block visits each link every 16 tx_clk cycles, 7.51 M visits per
second. A visit hands over one ACK record, or the group when no ACK record
waits, and one reply from the link's own buffer. An ACK message takes 9
frames, so a link sends at most 4.45 M of them per second and its queue does
not grow while the Ethernet unit takes records, and a group takes any number
of BUFFER records between two visits. The record unit adds a group's count
into the link's summary and takes its levels and flags. At most one entry
per tx_clk cycle (120.2 M per second) crosses into the Ethernet unit, which
takes one per eth_tx_clk cycle. The card's worst case of 127.4 M records per
second would not fit one per cycle, but its 0.18 M ACK records per second and
at most one group per link and visit do, so no record is dropped for lack of
room and no reply waits behind records at any tracking interval. The link block drops
a record, and counts it in ``RECORD_DROP_COUNT``, only when the crossing stays
closed (an eth_tx reset) until an ACK queue is full or a group holds 65,535
records.

Field load
~~~~~~~~~~

The configuration flash is a 128 Mbit SPI NOR flash with 64 KiB sectors and
256-byte pages. It holds the update image at address 0 and the golden image in
the upper half, which the flash's block protection covers. In the ECP5 dual-boot
arrangement of Lattice's technical note *LatticeECP3, LatticeECP2/M, ECP5 and
ECP5-5G Dual Boot and Multiple Boot Feature*, the device loads the image at
address 0 at power-up and whenever PROGRAMN is pulled low. When that
image fails to load (bad preamble, device ID or CRC), the device reads the jump
command in the last 256 bytes of the flash and loads the golden image from the
address it names. Both images are built with a next-image address of 0, so a
reconfiguration from the golden image tries the update slot again.

=============== =========== =========== =========== ============================
Region          Start       End         Size        Contents
=============== =========== =========== =========== ============================
Update slot     0x000000    0x3FFFFF    4 MiB       update image
Spare           0x400000    0x7FFFFF    4 MiB       erased
Golden slot     0x800000    0xBFFFFF    4 MiB       golden image, protected
Spare           0xC00000    0xFFFEFF                erased, protected
Jump command    0xFFFF00    0xFFFFFF    256 B       jump to 0x800000, protected
=============== =========== =========== =========== ============================

An uncompressed LFE5U-85F image holds 13,294 frames of 1,136 bits. ecppack
writes 1,930,043 bytes for a design with one initialized block RAM, and every
further initialized block RAM adds 2,318 bytes, so an image with all 208 block
RAMs initialized is 2,409,869 bytes, 57% of a slot. Each slot starts with 256
bytes of 0xFF before the image, as the Lattice tools write it. The block
protection bits of the upper half are set when the board is built, and the
status register is then locked for good with the flash's one-time status
register lock, so that no image can unprotect the golden slot. The card also
holds ``flash_wp_n`` low, but that pin alone would not be enough, because the
running image drives it.

The flash updater sits in the ctrl domain and is reached through card
registers at 0x0500 plus the offsets below. A ctrl reset clears it.

========== ==================== ====== =========================================
Offset     Register             Access Use
========== ==================== ====== =========================================
0x00       FLASH_KEY            W      0x4C4F4144 unlocks erase and program,
                                       any other value locks
0x01       FLASH_ADDRESS        RW     23:0 byte address of the next erase,
                                       program or read
0x02       FLASH_COMMAND        W      1 erase sector, 2 program page, 3 read
                                       page, 4 verify
0x03       FLASH_STATUS         R      bit 0 busy, bit 1 unlocked, bit 2
                                       verified, bit 3 golden image running
0x04       FLASH_LENGTH         RW     image length in bytes for verify, 1 to
                                       4,194,304
0x05       FLASH_EXPECTED_CRC   RW     CRC-32 of the image, from the host
0x06       FLASH_CRC            R      CRC-32 computed by the last verify
0x07       RECONFIGURE          W      0x424F4F54 starts reconfiguration
0x08       IMAGE_ID             R      identifier of the running image, set
                                       when the image is built
0x40-0x7F  FLASH_BUFFER         RW     one page, 64 words, byte 4w of the page
                                       in bits 31:24 of word w
========== ==================== ====== =========================================

The updater drives the flash in SPI mode 0 at 12.5 MHz (a quarter of
ctrl_clk), through USRMCLK for the clock. It uses only the instructions
write enable (0x06), sector erase (0xD8), page program (0x02), read (0x03)
and read status (0x05). Every command first polls the status register until
its write-in-progress bit is clear, because an erase or program cut short by a
ctrl reset or a power loss of the card alone can leave the flash busy, and a
busy flash ignores every other instruction. Erase and program then send write
enable and poll again until the bit clears, which is when busy clears. Read page copies 256 bytes from FLASH_ADDRESS into
FLASH_BUFFER. Verify reads FLASH_LENGTH bytes from address 0 and computes the
CRC-32 of IEEE 802.3 over them (reflected, initial value and final inversion
0xFFFFFFFF). A 2.4 MB image takes about 1.6 s to verify.

A field load goes as follows:

#. Write FLASH_KEY with 0x4C4F4144.
#. Erase the sectors of the update slot that the image needs, one
   FLASH_COMMAND at a time, waiting for busy to clear.
#. Program the image page by page through FLASH_BUFFER and FLASH_ADDRESS.
#. Read every page back with command 3 and compare it with the image.
#. Write FLASH_LENGTH and FLASH_EXPECTED_CRC and run verify. The card computes
   the CRC-32 over the slot and sets the verified flag only if it matches.
#. Write RECONFIGURE with 0x424F4F54.
#. Wait, then read FLASH_STATUS and the image identity to see which image runs.

A FLASH_COMMAND write is REFUSED while the updater is busy, and an erase or
program is REFUSED while it is locked or when the address lies outside the
update slot or is not aligned to its sector or page. A read page is REFUSED
at an address that is not page-aligned, and a verify when FLASH_LENGTH is 0.
Writes to FLASH_ADDRESS, FLASH_LENGTH, FLASH_EXPECTED_CRC and FLASH_BUFFER are
REFUSED while the updater is busy, so a command in progress never sees its
operands change. Every erase or program, every write to FLASH_KEY and every
reset clears the verified flag, and a verify sets it only when the computed
CRC equals FLASH_EXPECTED_CRC. A RECONFIGURE write is
REFUSED unless the key matches, the flag is set and the updater is idle.

When RECONFIGURE is accepted, the card sends the reply datagram, and 1 ms
after the write drives ``reconfig_n`` low. The links drain for the last 320 ns
before, as before a reset, so that no front-end sees a frame cut by the
reconfiguration. The reply has left by then unless
the byte-rate limiter or a long datagram holds it back. A lost reply does no
harm: the host repeats the datagram, the new image answers it with RETRY_LATER
during its quarantine and with REFUSED afterwards, and the host reads
FLASH_STATUS and IMAGE_ID to see which image runs.

``reconfig_n`` is an open-drain output, wired on the board to PROGRAMN with a
pull-up, because the ECP5 fabric has no primitive that starts a
reconfiguration. The device then configures, its pins float and the pull-up
releases PROGRAMN. If the update image fails to load, the golden image runs,
and the host can repeat the field load from it.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in ``formal/murphi`` check this protocol, and ``make model``
runs them, each run limited to five minutes. The message model has two hosts,
the card with its reply cache, the front-end link with its queue, one
front-end, a UDP network that loses, duplicates and reorders datagrams, and a
link that loses messages. It also runs with a register in another clock domain
as the target instead of the front-end, and with replies that arrive after the
link timer has run out, as a reply held behind records can, while a request
or SYNC never waits in the link past it. In that configuration the sender
tells replies apart only by sequence number and status, as the card does, and
a reply that its state does not expect is counted and dropped instead of
being an error. The pipeline model runs the three
stages cycle by cycle with the cache table, the credit counter, the refusal
flag and the current-datagram register, and only the bypasses given above.
Both models check that only the owner of a cache entry executes through it,
that a request is executed at most once, in sequence order, and never after its
final status, that a reply carries the data of its own execution, that a
message is only received in a state that expects it, and that the card can
always return to idle with every credit back.

Each of the main rules has a planted-fault run that removes it, and
``make model`` counts that run as passed only when it ends in a property
violation. Each counterexample is kept as a directed test in
``tests/cases/protocol``, stated with the outcome that the specified design
must give.

================================= ===========================================
Planted fault                     Counterexample
================================= ===========================================
Least-recently-used eviction      the evicted host repeats and its datagram
                                  is executed a second time
Cache match on equal sequence     a late duplicate of an older datagram
only                              executes again
One cached reply, two datagrams   a repeat of the first datagram can no longer
in flight                         be answered
No front-end de-duplication       a request sent again after a lost reply
                                  executes twice
No SYNC after a give-up           the front-end returns an older request's kept
                                  reply
Link timer shorter than the       a SYNC reply arrives in IDLE
round trip
No quarantine after a reset       a datagram executed before the reset
                                  executes again
No DRAIN after a reset            a reply from before the reset arrives in IDLE
Domain handshake kept in reset    the domain executes an access that timed out
Far side kept over an eth reset   the domain executes an access the engine
                                  has forgotten
No reset wait after a time-out    the next access completes on a stale
                                  acknowledge
Stage 1 reads before the write    a back-to-back duplicate takes two entries
No credit bypass                  two requests queued on one credit
No refusal bypass                 a request queued after a refused one
No lapse guard                    a new datagram written into an entry that
                                  has just lapsed
SYNC shares the number of the     with late replies, the reply to a repeated
next request                      SYNC completes the next request
One-bit link sequence number      with late replies, the reply to a request
                                  completes a later request with the same
                                  number
================================= ===========================================

The models leave these out:

* Time. The repeat lifetime, the quarantine, the link timer and the bus timer
  appear only as the guarantees derived above, so the models check the
  protocol given those rules, and the testbench must check the values.
* Packing in the message model, where each datagram holds one request. The
  pipeline model has up to three requests per datagram.
* Size. The message model has two hosts with two datagrams each, one repeat
  each, at most two datagrams in the network, one link with a one-request
  queue, one retransmission and a one-bit link sequence number (two bits with
  late replies). The pipeline
  model has two endpoints, one or two entries, one link and one credit, and
  its runs with two entries or three requests have no stalls inside a
  datagram. Sequence numbers do not wrap.
* Combinations. The eth reset, the front-end reset and the clock-domain target
  run in separate configurations, with at most one reset or clock stop each,
  and the two-datagram window and the late replies run without resets.
* Endpoint restart, the limiter, block reads and the flash updater.

The RETRY_LATER answer is not carried in the message model, because a host
treats it exactly as a lost reply. The dual-boot fallback itself is a property
of the device and is checked on the board by loading a corrupted update image.
