Ports, registers and clock crossings
====================================

The card takes the downlink from the ONU on ``onu_clk`` and ``onu_data``, and
sends one frame per bunch crossing on each of the 16 ``link_tx`` pairs, with
the first bit of the front-end frame a fixed time L after the first bit of the
downlink frame that carried the trigger. You control and observe the card
through a register bus in the ctrl domain. This document describes what you
see at the ports and in the registers, how the fixed latency is held, and every
place where a signal crosses between clock domains. The frames themselves are
defined in the frame, code and scrambler specification.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 18 6 6 70

   * - Port
     - Dir
     - Width
     - What you see
   * - ``onu_clk``
     - in
     - 1
     - ONU recovered clock, 240.47 MHz, LVDS. It clocks the downlink, and
       the I/O cell of its pad samples it for the tx phase calibration.
   * - ``onu_data``
     - in
     - 2
     - Downlink lanes, 480.95 Mb/s, each bit centred on an ``onu_clk`` edge.
   * - ``link_tx``
     - out
     - 16
     - Front-end downlinks, one 12-bit frame per BX. Links 0 to 7 are on the
       left side, 8 to 15 on the right. All links carry the same trigger index
       and BC0 in the same BX.
   * - ``link_rx``
     - in
     - 16
     - Front-end return links.
   * - ``upstream_tx``
     - out
     - 1
     - Upstream pair to the ONU.
   * - ``osc_25m``
     - in
     - 1
     - Local 25 MHz oscillator. It feeds PLL_LOCAL (ctrl_clk) and PLL_HOLD
       (hold_clk).
   * - ``bc_clk_mon``
     - out
     - 1
     - Rebuilt 40.08 MHz bunch clock. Its rising edge is aligned to the tx
       bunch boundary once calibration has finished.
   * - ``reset_n``
     - in
     - 1
     - Board reset, active low. It resets every domain.
   * - ``status_led``
     - out
     - 4
     - Bit 0 calibrated and crossing locked, bit 1 holdover, bit 2 card busy,
       bit 3 a latency change has been counted or the monitor alarm is set.
       All bits are low while the ctrl domain is in reset.
   * - ``rgmii_txc``, ``rgmii_tx_ctl``, ``rgmii_txd``
     - out
     - 1, 1, 4
     - RGMII transmit at 1000 Mb/s, data on both edges of ``eth_tx_clk``.
       ``rgmii_txc`` comes from ``eth_tx_clk90``, so its edges fall in the
       middle of the data eye (the PHY adds no delay of its own).
   * - ``rgmii_rxc``, ``rgmii_rx_ctl``, ``rgmii_rxd``
     - in
     - 1, 1, 4
     - RGMII receive. ``rgmii_rxc`` is the PHY's 125 MHz clock
       (``eth_rx_clk``), with the data centred on its edges by the PHY's
       internal delay.
   * - ``mdc``, ``mdio``
     - out, inout
     - 1, 1
     - ``mdc`` is held low and ``mdio`` is released (high impedance). The card
       has no MDIO master, so the PHY runs on its strap settings.
   * - ``phy_reset_n``
     - out
     - 1
     - Low while ``reset_n`` is low or PLL_LOCAL is unlocked and for 10 ms
       after (``PHY_RESET_CYCLES`` of ctrl_clk), then high. The eth domains
       are held in reset for the same time.
   * - ``reconfig_n``
     - out
     - 1
     - Open drain. Released (high impedance) except after an accepted
       RECONFIGURE, when it is driven low to start a reconfiguration. The
       board pull-up keeps PROGRAMN high otherwise.
   * - ``flash_cs_n``, ``flash_mosi``
     - out
     - 1 each
     - SPI chip select and data to the flash, driven by the flash updater in
       mode 0 at 12.5 MHz. The clock goes to the MCLK pin through USRMCLK.
   * - ``flash_wp_n``, ``flash_hold_n``
     - out
     - 1 each
     - Held at 0 and 1.
   * - ``flash_miso``
     - in
     - 1
     - SPI data from the flash, sampled half a bit after the rising clock
       edge.

``ttc_top`` has two parameters, which every image keeps at their defaults.
Only the long simulation run of the testbench lowers them, to shorten the
card's bring-up.

.. list-table::
   :header-rows: 1
   :widths: 22 10 68

   * - Parameter
     - Default
     - Meaning
   * - ``PRESENT_WINDOWS``
     - 64
     - Good frequency windows in a row before the recovered clock counts as
       present (STATUS bit 3), in START and HOLDOVER. At most 127.
   * - ``BC_MEASURE_BX``
     - 256
     - BX over which each step of the bunch clock alignment samples
       ``bc_clk``.

RGMII timing
~~~~~~~~~~~~

The PHY delays ``rgmii_rxc`` inside itself (RGMII-ID) so that each of its
edges falls in the middle of the data at the PHY's pins. In each receive I/O
cell the data passes the fixed input delay in its SCLK_CENTERED setting (39
taps, which nextpnr programs for that mode), which matches it to the insertion
of ``rgmii_rxc`` through its PCLK pin and the primary clock network, and an
IDDRX1F samples it on both edges. SCLK_CENTERED is the setting that the ECP5
provides for an input centred on a primary clock. On the transmit
side ODDRX1F cells launch the data on ``eth_tx_clk``, and ``rgmii_txc`` comes
from an ODDRX1F on ``eth_tx_clk90``, which PLL_LOCAL makes one VCO period
(2.0 ns) later, so the clock leaves centred in each 4.0 ns bit. The PHY must
add no transmit delay of its own, or the clock would move onto the next edge
of the data.

The receive clock is delayed in the PHY, and not by a delay line of the card,
because then both ends work at their documented settings: RGMII-ID is a
standard PHY mode, and SCLK_CENTERED is the card's setting for a centred
input. Delaying the data by a user tap count instead, behind a PHY without
delay, would need the insertion delay of the primary clock network, for which
no figure is at hand.

The budgets are per edge, at 125 MHz. Figures marked *assumed* are not
measured or taken from a data sheet that the project holds, and a board design
must check them against its own PHY, traces and the family data sheet.

.. list-table:: Receive, at each ``rgmii_rxc`` edge
   :header-rows: 1
   :widths: 58 12 12 18

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Data valid around the clock edge at the PHY's pins
     - 1.20
     - 1.20
     - assumed (RGMII 2.0, TsetupT and TholdT with internal delay)
   * - Skew between ``rgmii_rxc`` and a data trace on the board
     - -0.10
     - -0.10
     - assumed
   * - Data valid around the clock edge at the card's pins
     - 1.10
     - 1.10
     -
   * - Setup and hold that the I/O cell needs at its pins
     - 0.52
     - 0.52
     - assumed (GDDRX1 centred input, speed 8)
   * - Margin
     - 0.58
     - 0.58
     -

.. list-table:: Transmit, at each ``rgmii_txc`` edge at the PHY
   :header-rows: 1
   :widths: 58 12 12 18

   * - Item
     - Setup (ns)
     - Hold (ns)
     - Source
   * - Clock after the data from the 90-degree phase, and to the next data
       change
     - 2.00
     - 2.00
     - PLL_LOCAL settings
   * - Duty cycle of ``eth_tx_clk`` (data change on the falling edge)
     -
     - -0.10
     - assumed
   * - Skew between ``rgmii_txc`` and a data pin at the card: phase error of
       the two PLL outputs, their primary clock nets and the output cells
     - -0.50
     - -0.50
     - assumed
   * - Skew between ``rgmii_txc`` and a data trace on the board
     - -0.10
     - -0.10
     - assumed
   * - Data valid around the clock edge at the PHY's pins
     - 1.40
     - 1.30
     -
   * - Setup and hold that the PHY needs without its own delay
     - 1.00
     - 1.00
     - assumed (RGMII 2.0, TsetupR and TholdR)
   * - Margin
     - 0.40
     - 0.30
     -

``rgmii_rxc`` may differ from the card's 125 MHz by the 100 ppm that the link
partner's clock is allowed, and the receive buffer absorbs the difference. The
simulation models (see the primitive models' documentation) give the
SCLK_CENTERED delay no net delay against an uninserted ``rgmii_rxc``, draw
each input cell's pad delay from 100 to 300 ps, and resolve a data change
within 30 ps of a sampling edge at random.

Register bus
------------

The register bus runs on ctrl_clk (50 MHz) and uses word addresses.

.. list-table::
   :header-rows: 1
   :widths: 20 8 72

   * - Signal
     - Width
     - Meaning
   * - ``bus_valid``
     - 1
     - Request. Hold it, with the fields below, until ``bus_ready``.
   * - ``bus_write``
     - 1
     - 1 for a write.
   * - ``bus_addr``
     - 16
     - Word address.
   * - ``bus_wdata``
     - 32
     - Write data.
   * - ``bus_ready``
     - 1
     - One-cycle answer. ``bus_rdata`` and ``bus_error`` are valid with it and
       held until the next answer.
   * - ``bus_error``
     - 1
     - The access was not executed, or the address or value was refused.

After ``bus_ready`` you must drop ``bus_valid`` for at least one cycle before
the next access. A request that is still high after the answer is not taken
again.

The bus has two masters. The Ethernet unit reaches it through
``eth_bus_bridge`` for every REG_READ and REG_WRITE outside the eth block, and
the tap ``regbus_tap`` serves the testbench. The testbench drives
``tap_valid``, ``tap_write``, ``tap_addr`` and ``tap_wdata`` in the instance
``tap`` of ``ttc_top`` through VPI; nothing in the design drives them, so
synthesis keeps them idle at 0 while the Ethernet master keeps the bus and
every register behind it live. Each answer to the tap increments
``answer_count`` and stores ``answer_rdata`` and ``answer_error``.

The bus front end serves one access at a time. When both masters request in
the same cycle, the one that was not served last goes first, so an access
waits for at most one access of the other master (256 cycles and its
release). Each master gets its own ``bus_ready``. The Ethernet master also gets
``bus_timeout`` with its answer, set together with ``bus_error`` when the
access ended at cycle 256, so that the register protocol can report TIMEOUT
instead of REFUSED.

A master may drop ``bus_valid`` before its answer. If the access has not yet
been handed to its domain, it is withdrawn and never executed. If it has, it
is executed and answered, and the answer is lost. The Ethernet bridge drops
its request in this way when the eth_tx domain is reset, and it then starts no
access for 512 ctrl_clk cycles (10.2 us), which is longer than any answer of
an access from before the reset can take.

An access is executed by the domain that holds the register. The bus front end
holds the access until that domain is out of reset, has its clock, and has
finished the previous access. If that does not happen within 256 ctrl_clk
cycles from the start of the access, you get ``bus_error`` with read data 0 at
cycle 256, and the request is withdrawn before the answer, so the access is
never executed later. An access that starts while a domain is in reset and
finds it released before cycle 256 is executed normally, so an access in the
first cycle after a reset ends succeeds. An unmapped address, a write to a
read-only register and a refused value answer with ``bus_error`` at once. An
access to the rx or tx block crosses two synchronizers each way, so it takes
a few more cycles than one to the ctrl block.

The bus front end and the tap are reset only by ``reset_n`` and by loss of
PLL_LOCAL lock. A ctrl soft reset therefore answers an access in flight with
an error instead of losing it.

Register map
------------

Reset values are those after ``reset_n``. A register in the ctrl block is
reset by any ctrl reset, a register in the rx or tx block by a reset of its
own domain. Counters saturate at their maximum. Bits outside a register's
field must be 0 in a write.

ctrl block
~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 9 20 7 10 54

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000
     - CARD_ID
     - R
     - 0x54544301
     - Card identifier and register map version 1.
   * - 0x0001
     - STATUS
     - R
     - 0x00000001
     - Bit 0 ctrl domain running (PLL_LOCAL locked, ``reset_n`` high), 1
       PLL_TX locked, 2 PLL_HOLD locked, 3 recovered clock present (64 good
       frequency windows in a row), 4 recovered clock lost, 5 holdover,
       6 calibrated, 7 crossing locked, 8 latency monitor alarm, 9 tx phase
       calibration running, 10 bunch clock alignment running, 11 park valid,
       12 park shifted for a frame starting on a falling edge, 13 write index
       sampled on the tx_clk falling edge, 20:16 sequencer state (table
       below).
   * - 0x0002
     - PHASE
     - R
     - 0
     - 4:0 tx_eclk park position, 9:5 current tx_eclk position, 13:10 step
       of the sampled rising edge of ``onu_clk``, 18:14 step at which the
       rx_clk edge crosses the tx_clk rising edge, 25:19 rx_clk phase at the
       park in steps (signed), 29:26 margin of the divider decision in steps.
       Positions count PLL_TX steps of 0.26 ns since the last PLL_TX reset,
       modulo 32.
   * - 0x0003
     - BC_PHASE
     - R
     - 0
     - 6:0 bc_clk position in steps (0 to 95), 11:8 sample word read at the
       park.
   * - 0x0004
     - CAL_COUNT
     - R
     - 0
     - 15:0 completed tx phase calibrations, 31:16 failed ones.
   * - 0x0005
     - HOLDOVER_COUNT
     - R
     - 0
     - 15:0 entries into holdover.
   * - 0x0006
     - RX_FREQUENCY
     - R
     - 0
     - 12:0 rx_clk cycles counted in the last window of 1,024 ctrl_clk
       cycles (2,462 nominal).
   * - 0x0010
     - SOFT_RESET
     - W
     - 0
     - Write 1 to bit 0 to reset the rx domain, bit 1 the tx domain, bit 2
       the ctrl domain, bit 3 the eth_rx domain and bit 4 the eth_tx domain.
       A tx or ctrl reset starts after the links have drained for 16
       ctrl_clk cycles (320 ns). An eth_rx or eth_tx reset starts 10,000
       ctrl_clk cycles (200 us) after the write. Each reset is held for 16
       ctrl_clk cycles and then released through the synchronizer of its
       domain. Reads return 0. Other bits must be 0.
   * - 0x0011
     - SLOT_NUMBER
     - RW
     - 0
     - 3:0 the card's downlink slot.
   * - 0x0012
     - ORBIT_LENGTH
     - RW
     - 3564
     - 11:0 orbit length in BX. A value that is not a multiple of 4 or is
       below 64 is refused. Values below 544 must not be written.
   * - 0x0013
     - HBF_LENGTH
     - RW
     - 1
     - 7:0 heartbeat-frame length in orbits, 1 to 255, used until the first
       TIMING_SETTINGS message.
   * - 0x0014
     - HBF_PER_STF
     - RW
     - 256
     - 15:0 heartbeat frames per sub-time frame, 1 to 65,535, used until the
       first TIMING_SETTINGS message.

The configuration registers reach the rx and tx domains through word
synchronizers, so a new value is in use at most four rx_clk or tx_clk cycles
after the write is answered. Because they are ctrl registers, they keep their
values through rx and tx resets and through holdover, and return to their
reset values on a ctrl reset.

rx block
~~~~~~~~

All registers are read-only and live in the rx domain.

.. list-table::
   :header-rows: 1
   :widths: 9 26 7 58

   * - Address
     - Name
     - Reset
     - Contents
   * - 0x0100
     - CRC_ERROR_COUNT
     - 0
     - Downlink frames discarded for a bad CRC in SYNC.
   * - 0x0101
     - SUSPECT_COUNT
     - 0
     - Frames discarded as suspect.
   * - 0x0102
     - MULTI_HOT_COUNT
     - 0
     - Codes with more than one bit set.
   * - 0x0103
     - ORBIT_MISMATCH_COUNT
     - 0
     - ORBIT_NUMBER messages that differed from the counter.
   * - 0x0104
     - HB_MISMATCH_COUNT
     - 0
     - HB or ORBIT codes at the wrong orbits.
   * - 0x0105
     - RX_STATE
     - 0
     - Bit 0 downlink in SYNC, bit 1 frame starts on a falling edge of
       ``onu_clk``, 27:16 rx bunch counter.
   * - 0x0106
     - RX_ORBIT
     - 0
     - rx orbit counter.
   * - 0x0107
     - RX_LAST_COMMAND
     - 0
     - 15:0 argument and 23:16 command of the last COMMAND message, 31:24
       number of COMMAND messages modulo 256.

tx block
~~~~~~~~

All registers are read-only and live in the tx domain.

.. list-table::
   :header-rows: 1
   :widths: 9 26 7 58

   * - Address
     - Name
     - Reset
     - Contents
   * - 0x0200
     - LATENCY_CHANGE_COUNT
     - 0
     - 15:0 changes seen by the latency monitor. Only a ctrl reset clears it,
       so it survives tx resets and holdover.
   * - 0x0201
     - BREAK_COUNT
     - 0
     - 15:0 times a locked crossing read an entry with a wrong tag or
       without SYNC. A loss of downlink SYNC unlocks the crossing and may
       count once.
   * - 0x0202
     - TX_STATE
     - 0x1E
     - Bit 0 crossing locked, 1 busy_holdover, 2 busy_calibration,
       3 busy_downlink, 4 card busy, 5 links running, 6 gearbox offset.
   * - 0x0203
     - TX_ORBIT
     - 0
     - tx orbit number.
   * - 0x0204
     - TX_BUNCH
     - 0
     - 11:0 tx bunch counter.
   * - 0x0205
     - TX_LINK_STATE
     - 0
     - 15:0 return links in SYNC, 31:16 return links being scanned.

eth block
~~~~~~~~~

Addresses 0x0400 to 0x04FF live in the eth_tx domain (``eth_regs``) and reset
with it. The register-protocol engine executes REG_READ and REG_WRITE of these
addresses itself, so they never reach the register bus, and the tap answers
them with ``bus_error`` as unmapped. The settings take effect in the unit
within a few eth_tx_clk cycles, and the order of a setting change against
datagrams in flight is free. A 48-bit address is written as two registers, so
change a MAC address only while no traffic depends on it. The counters count
eth_tx_clk events, saturate at 2^32 - 1 and clear with the eth_tx domain.

.. list-table::
   :header-rows: 1
   :widths: 9 24 7 13 47

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0400
     - MAC_ADDRESS_HIGH
     - RW
     - 0x0000024E
     - 15:0 first two bytes of the card's MAC address (02:4E). A value with
       bits 31:16 set or with the group bit (bit 8) set is refused.
   * - 0x0401
     - MAC_ADDRESS_LOW
     - RW
     - 0x54544300
     - Last four bytes of the MAC address (54:54:43:00).
   * - 0x0402
     - IP_ADDRESS
     - RW
     - 0xC0A8010A
     - The card's IPv4 address (192.168.1.10).
   * - 0x0403
     - LIMIT_RATE
     - RW
     - 50,000,000
     - Byte-rate limiter in wire bytes per second, 1 to 125,000,000. Other
       values are refused.
   * - 0x0404
     - MONITOR_MAC_HIGH
     - RW
     - 0
     - 15:0 first two bytes of the monitor host's MAC address, as
       MAC_ADDRESS_HIGH.
   * - 0x0405
     - MONITOR_MAC_LOW
     - RW
     - 0
     - Last four bytes of the monitor host's MAC address.
   * - 0x0406
     - MONITOR_IP
     - RW
     - 0
     - Monitor host's IPv4 address.
   * - 0x0407
     - MONITOR_PORT
     - RW
     - 0
     - 15:0 monitor host's UDP port for the record datagrams and the
       statistics push. 0 sends neither.
   * - 0x0408
     - STATS_PERIOD
     - RW
     - 1125
     - 15:0 orbits between statistics pushes. 1,125 orbits of 3,564 BX give
       10.0 pushes per second. 0 stops the push.
   * - 0x0409
     - ETH_STATUS
     - R
     - 0
     - RGMII in-band status seen between frames: bit 0 link up, 2:1 speed
       (0 10 Mb/s, 1 100 Mb/s, 2 1000 Mb/s), 3 full duplex. 0 if the PHY
       sends none.
   * - 0x0410
     - HISTORY_CONTROL
     - RW
     - 0x00000001
     - Bit 0 RUN (a change from 0 to 1 clears and arms the history, 0
       freezes it), bit 1 trigger on a code. Other bits must be 0.
   * - 0x0411
     - HISTORY_TRIGGER
     - RW
     - 0x00030000
     - 15:0 codes that trigger, one bit per code bit, 16 trigger on a sent
       code, 17 on a rejected one. Bits 31:18 must be 0.
   * - 0x0412
     - HISTORY_POST
     - RW
     - 4096
     - Entries written after the trigger entry, 0 to 8,175. Larger values
       are refused.
   * - 0x0413
     - HISTORY_STATUS
     - R
     - 0x00000001
     - Bit 0 capturing, 1 wrapped (8,192 entries or more written since
       arming), 2 triggered.
   * - 0x0414
     - HISTORY_COUNT
     - R
     - 0
     - Entries written since the history was armed, modulo 2^32.
   * - 0x0415
     - HISTORY_TRIGGER_ENTRY
     - R
     - 0
     - Number of the trigger entry, valid while HISTORY_STATUS bit 2 is set.
   * - 0x0440
     - RX_FRAME_COUNT
     - R
     - 0
     - Frames received with a good FCS and a legal length.
   * - 0x0441
     - RX_FCS_ERROR_COUNT
     - R
     - 0
     - Frames dropped for a bad FCS or a receive error (RX_ER).
   * - 0x0442
     - RX_RUNT_COUNT
     - R
     - 0
     - Frames dropped as shorter than 64 bytes.
   * - 0x0443
     - RX_OVERSIZE_COUNT
     - R
     - 0
     - Frames dropped as longer than 1,518 bytes.
   * - 0x0444
     - RX_DROP_COUNT
     - R
     - 0
     - Good frames dropped because the receive buffer was full.
   * - 0x0445
     - RX_BAD_START_COUNT
     - R
     - 0
     - Receive bursts whose preamble did not end in the SFD, as a 10 or
       100 Mb/s link gives them.
   * - 0x0446
     - TX_FRAME_COUNT
     - R
     - 0
     - Frames sent.
   * - 0x0447
     - ARP_REPLY_COUNT
     - R
     - 0
     - ARP replies sent.
   * - 0x0448
     - ICMP_ECHO_COUNT
     - R
     - 0
     - ICMP echo replies sent.
   * - 0x0449
     - IP_ERROR_COUNT
     - R
     - 0
     - IPv4 frames for the card with a bad version, header length, header
       checksum or length, or a fragment.
   * - 0x044A
     - IP_IGNORED_COUNT
     - R
     - 0
     - Other frames neither answered nor passed on (another address, type,
       protocol or port, or an answer slot busy).
   * - 0x044B
     - LIMITER_WAIT_COUNT
     - R
     - 0
     - Reply frames that waited for the byte-rate limiter.
   * - 0x044C
     - DATAGRAM_COUNT
     - R
     - 0
     - Request datagrams accepted for execution.
   * - 0x044D
     - REPEAT_COUNT
     - R
     - 0
     - Request datagrams answered from the reply cache.
   * - 0x044E
     - RETRY_LATER_COUNT
     - R
     - 0
     - Request datagrams answered RETRY_LATER.
   * - 0x044F
     - MALFORMED_COUNT
     - R
     - 0
     - Request datagrams answered MALFORMED.
   * - 0x0450
     - DUPLICATE_COUNT
     - R
     - 0
     - Request datagrams dropped as an older or still executing duplicate.
   * - 0x0451
     - PUSH_COUNT
     - R
     - 0
     - Statistics push datagrams sent.
   * - 0x0452
     - RECORD_DATAGRAM_COUNT
     - R
     - 0
     - Record datagrams sent.
   * - 0x0453
     - RECORD_LOST_COUNT
     - R
     - 0
     - Records that no record datagram summarizes: no summary bank was free,
       MONITOR_PORT was 0 when their orbit began, or they came before the
       first orbit mark. With MONITOR_PORT at its reset value 0, every record
       counts here.
   * - 0x0460 + n
     - LINK_ERROR_COUNT n
     - R
     - 0
     - Link messages of link n (0 to 15) that its sender's state did not
       expect.

Link block
~~~~~~~~~~

Addresses 0x1000 to 0x1FFF are passed through the tx bridge to the register
port of the link unit (``reg_addr`` is ``bus_addr[11:0]``). They follow the
rules of the tx block for timeouts and errors. The link unit answers within
five tx_clk cycles and resets these registers with the tx domain.

.. list-table::
   :header-rows: 1
   :widths: 9 22 7 10 52

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x1000
     - LINK_ENABLE
     - RW
     - 0xFFFF
     - 15:0 one bit per link.
   * - 0x1001
     - ACK_WINDOW
     - RW
     - 2
     - 1:0 orbits after a heartbeat frame before its report.
   * - 0x1002
     - TRACK_INTERVAL
     - RW
     - 31
     - 5:0 tracking interval code N. Front-ends send a TRACK every
       128 x (N + 1) frames, and a link is marked untracked after 2 x 128 x
       (N + 1) frames in SYNC without a recognised TRACK. The card uses a new
       value at once and sends it from the TIMING message of the next orbit.
       A write with any of bits 31:6 set is refused.
   * - 0x1003
     - CARD_STATUS
     - R
     - 0
     - Bit 0 card busy, 1 busy_holdover, 2 busy_calibration,
       3 busy_downlink.
   * - 0x1004
     - LINK_SYNC
     - R
     - 0
     - 15:0 return links in SYNC.
   * - 0x1005
     - LINK_SCANNING
     - R
     - 0
     - 15:0 return links being scanned (from a scan until SYNC).
   * - 0x1006
     - LINK_BUSY
     - R
     - 0
     - 15:0 return links reporting busy.
   * - 0x1007
     - RESCAN
     - W
     - 0
     - 15:0 start a rescan of each link whose bit is 1. Reads return 0.
   * - 0x1008
     - ACCEPTED_COUNT
     - R
     - 0
     - Codes accepted by the throttle.
   * - 0x1009
     - REJECTED_COUNT
     - R
     - 0
     - Codes rejected by the throttle.
   * - 0x100A
     - REPORT_COUNT
     - R
     - 0
     - Upstream REPORT messages sent.
   * - 0x1100 + 16n + f
     - LINKn fields
     - R
     - 0
     - Per-link state and counters of link n (0 to 15), in the table below.

Each link has 16 fields at ``0x1100 + 16n + f``. The counters count frames of
a return link in SYNC, other than ignored frames of a tracking gap, unless the
table says otherwise. They wrap at 2^32 and clear with the tx domain.

.. list-table::
   :header-rows: 1
   :widths: 6 24 70

   * - f
     - Name
     - Contents
   * - 0x0
     - STATE
     - 1:0 delineation (0 scan, 1 HUNT, 2 PRESYNC, 3 SYNC), 3 being scanned,
       4 untracked (no TRACK recognised in the last 2I frames in SYNC),
       5 tracking the zone above the parked tap, 11:8 frame offset.
   * - 0x1
     - EYE
     - 6:0 parked tap, 14:8 tap at which a sweep last saw a zone. After a
       walk it still names the zone left behind until a sweep finds the new
       one.
   * - 0x2
     - FRAME_COUNT
     - Frames used.
   * - 0x3
     - CORRECTED_COUNT
     - Frames corrected.
   * - 0x4
     - UNCORRECTABLE_COUNT
     - Uncorrectable frames.
   * - 0x5
     - SUSPECT_COUNT
     - Suspect frames.
   * - 0x6
     - SYNC_LOSS_COUNT
     - Changes from SYNC to HUNT.
   * - 0x7
     - BUSY_COUNT
     - Frames with the busy bit set.
   * - 0x8
     - ACK_STROBE_COUNT
     - Frames with the acknowledge strobe set.
   * - 0x9
     - MESSAGE_DROP_COUNT
     - Messages dropped for a bad frame, a bad CRC or an unknown type, and
       TRACK messages that do not fall on the link's schedule.
   * - 0xA
     - RECORD_DROP_COUNT
     - Records and replies dropped in the link block: an ACK record that
       found the link's queue of 512 full, a BUFFER record that found its
       group at 65,535 records, and a reply that found both places of the
       link's reply buffer taken.
   * - 0xB
     - SCAN_COUNT
     - Scans started.
   * - 0xC
     - PROBE_COUNT
     - Sweeps made in tracking gaps.
   * - 0xD
     - QUEUE_LEVEL
     - ACK records in the link's queue and replies waiting in the link
       block. The record being offered for hand-over is not counted, and
       BUFFER records, which are folded into the link's group, are not
       counted either.
   * - 0xE
     - REQUEST_LEVEL
     - Slow-control messages waiting in the link framer's queue of 16. The
       request queues of the register protocol, 256 deep, are in the
       Ethernet unit, which keeps one message per link in flight.

Where requests meet
~~~~~~~~~~~~~~~~~~~

* The bus serves one access at a time, and the accesses of each master in the
  order that master issues them. When both masters wait, their accesses
  alternate. Otherwise the order between the two masters is free.
* An eth_rx or eth_tx soft reset starts 200 us after the write that requests
  it. Bits 3 and 4 written while such a reset is pending join it and start
  with it, without moving its start. A write that sets bit 4 through the
  register protocol is therefore answered before the eth_tx domain resets.
* A write to SOFT_RESET that sets several bits resets those domains together.
  When bit 2 is set, the ctrl reset restarts the sequencer, which resets the
  rx and tx domains as well, so bits 0 and 1 add nothing.
* The write that requests a ctrl soft reset is answered without error before
  the reset starts. Any access that starts during the drain or the reset
  waits for it, as above.
* A soft reset of a domain while an access to it is waiting holds the access.
  An access to the tx block that starts while the links drain for a tx
  reset waits in the same way.
  An access already inside the domain when its reset is asserted is cleared
  with the domain and answered with ``bus_error`` at cycle 256. A write that
  was executed just before the reset took effect is lost with the reset.
* A configuration write during traffic takes effect in the rx or tx domain
  within four cycles. Its order relative to frames in flight is free, so you
  should change ORBIT_LENGTH only while the downlink is not in SYNC.
* A write to TRACK_INTERVAL during a tracking gap leaves that gap and its
  sweep as they are. The order of the write and a TIMING message in flight is
  free: a TIMING message that has started carries the old value. The order of
  the write and the CRC frame of a TRACK being received is free as well, so
  that TRACK is judged against the old or the new interval.
* Register accesses and calibration use different resources and never delay
  each other. An access to the rx or tx block during holdover or calibration
  ends with an error while that domain is held in reset.

Fixed latency
-------------

L is 88 UI from the start of the first bit of the downlink frame at
``onu_data`` to the start of the first bit of the front-end frame at
``link_tx``. Four sources of variation are removed in hardware.

#. The rx unit aligns its word so that the frame reaches the fabric a fixed
   number of rx_clk cycles after the pins. It reports whether the frame's
   first bit falls on a rising or a falling edge of ``onu_clk``.
#. The tx edge phase is measured in the I/O cells. The input gearbox of the
   ``onu_clk`` pad's own I/O cell, clocked by tx_eclk, samples the clock
   while the sequencer steps PLL_TX CLKOS in 0.26 ns steps (16 per tx_eclk
   period). The rising edge is found with a matched filter (eight steps high,
   eight low) over 1,024 samples at each of 32 steps, so single random
   resolutions in the sampler's window do not move it. tx_eclk is parked 12
   steps after that edge, or 20 steps when the frame starts on a falling
   edge, so the tx bits follow the downlink bit grid at the pads in every
   build. A new park within one step of the current one keeps the current
   one.
#. The tx divider phase is chosen against rx_clk. At each of the 32 steps the
   divider detector records whether the rx_clk edge lies in the first half of
   the tx_clk cycle. From this the calibration finds the step at which the
   rx_clk edge crosses the tx_clk rising edge, and so the phase of the rx_clk
   edge at either of the two candidate parks, which are one tx_eclk period
   apart. It keeps the candidate whose phase lies within eight steps of the
   nominal phase (``THETA_NOMINAL``, 21 steps after the tx_clk rising edge).
   Moving the park by one tx_eclk period moves tx_clk against the rx word
   grid exactly as a divider slip would. The tx I/O cells are released on a
   tx_clk edge after the divider runs, so their word phase follows tx_clk
   whichever tx_eclk edge the divider started on.
#. The crossing FIFO is written once per BX in rx_clk and read once per BX in
   tx_clk. The read side waits for the write index to change, reads the
   entry written just before, and from then on reads one entry per BX. Each
   entry carries a write tag, and the read side compares it with its own
   count, so an entry is used only in the pass in which it was written. After
   a write stall or a clock loss the read side stops at the first missing
   entry and sends idle frames (``tx_code`` 0) until it has relocked, so no
   entry is ever read twice. The write index is sampled on the tx_clk edge farther from the rx_clk
   edge (the calibration chooses it), so the cycle in which it is seen is the
   same in every build.

The decision in step 3 changes where the measured rx_clk phase leaves the
window of nominal plus or minus eight steps. The two outcomes lie 16 steps
(half a tx_clk period) apart and the nominal is the centre of the window, so
each decision point is a quarter tx_clk period (2.08 ns) from the nominal
outcome. The index sampler of step 4 is then at least eight steps from the
rx_clk edge as well. The phase that enters the decision is made of
build-dependent delays, which the full-size place and route must report with
their margin to the window:

* rx_clk insertion: ``onu_clk`` pad, ECLKSYNC, CLKDIV_L0 and the global net
  to the divider detector and the write-index flops,
* tx_clk insertion: PLL_TX CLKOS, bridge, ECLKSYNC, CLKDIV and the global net
  to the same samplers,
* tx_eclk at the I/O cell of the ``onu_clk`` pad, which samples the pad on a
  fixed connection,
* fabric routes from the rx toggle and write-index flops to their samplers
  (1.0 to 1.2 ns out of context).

PHASE bits 29:26 give the margin measured on the card at every calibration,
and a calibration with less than two steps is refused. In the primitive
models the margin is 7 or 8 steps. ``THETA_NOMINAL`` is taken from the
models and must be checked against the routed clock delays of the full-size
build.

Latency budget
~~~~~~~~~~~~~~

The sum is kept in ``ttc_pkg`` in PLL steps (eight per UI), and the crossing
refuses to elaborate if it is more than half a UI from L.

.. list-table::
   :header-rows: 1
   :widths: 64 12 12

   * - Stage
     - Steps
     - UI
   * - Start of the first bit to its centre on the ``onu_clk`` edge
     - 4
     - 0.5
   * - Pins to the rx write edge: ``RX_PIN_TO_STROBE_CYCLES`` (8) rx_clk
       cycles and the strobe cycle
     - 288
     - 36
   * - Write edge to the next tx_clk rising edge (32 less the nominal phase
       of 21)
     - 11
     - 1.375
   * - Crossing: index sampler, synchronizer, alignment, ``READ_DELAY`` (1),
       read, check and strobe register, 5 tx_clk cycles
     - 160
     - 20
   * - Gearbox offset (``GEARBOX_OFFSET`` = 1)
     - 16
     - 2
   * - Link pipeline (``LINK_PIPE_CYCLES`` = 5) and ODDRX2F
       (``ODDR_LATENCY_UI`` = 8)
     - 224
     - 28
   * - rx_clk insertion and output pad delay
     - 2
     - 0.25
   * - Sum
     - 705
     - 88.1

The budget was checked against the top-level testbench. With the gearbox
offset at 0 the four points of the tx delay sweep (PLL_TX static phase 0 to
3.1 ns, both divider start edges) measured 86.18 to 86.27 UI, all 16 links
within 0.2 ns, so the offset of 2 UI completes the sum.

Latency monitor
~~~~~~~~~~~~~~~

Once calibration has finished, the monitor checks in every BX:

* the sampler word at the park, in each BX whose entry the crossing takes
  (two such BX in a row must disagree),
* that the frame edge reported by the rx unit is the one used for the park,
* that every write-index change is seen in the same tx_clk cycle of the BX,
  and that a realignment after an rx reset lands on the same cycle,
* that the bunch number of each entry is the tx bunch counter plus one, and
  that a relock after an rx reset lands on BX 0 of the free-running count.

A change increments LATENCY_CHANGE_COUNT, sets the alarm (STATUS bit 8) and
``busy_calibration``, and the sequencer repeats the tx calibration.

A clock loss or an rx reset is never counted as a change, because the monitor
judges nothing of either before the crossing knows of it:

* A stopped recovered clock shows in the sampler word within two BX, long
  before the loss detector reports it, but it also stops the writes, so at
  most one judged word is wrong.
* An rx reset clears the write index at once, and its synchronizer can report
  the reset a cycle after the index jump is seen. The checks of the rx side
  (frame edge, index change, bunch number) therefore count only if the rx
  domain is still seen out of reset in the cycle after them.
* When an entry is missing while the crossing is locked, the read side waits
  48 tx_clk cycles (400 ns) before it aligns again, longer than a loss takes
  to reach the tx domain (160 ns to detect, about 60 ns through the sequencer
  and the synchronizers). The realignment after a short stop of the clock is
  therefore judged only when no loss was taken, and it counts if the phase
  has moved.

Busy
----

``busy_holdover``, ``busy_calibration`` and ``busy_downlink`` are registers
in the tx domain that are 1 while the tx domain is in reset.

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Signal
     - Set while
   * - ``busy_holdover``
     - the sequencer is in holdover or switching into or out of it
   * - ``busy_calibration``
     - calibration has not finished, or the monitor has seen a change
   * - ``busy_downlink``
     - the rx domain is in reset, the downlink is not in SYNC, the
       crossing is not locked, or the entry of this BX is missing

The crossing locks only on an entry that carries ORBIT or HB at BX 0, so
``busy_downlink`` covers the time between SYNC and the first BX 0.

The throttle registers busy twice before it takes it with the strobe of a
BX. The crossing therefore checks each entry when it reads it, a cycle before
the entry reaches the output register, and an entry that fails its check
(for example the first one not written after the recovered clock stops)
makes its own BX busy. That BX leaves with no trigger index and with busy
set upstream.

A front-end's busy passes five flops after the word that completes its return
frame: the aligner's word and frame registers, the decoder's frame busy, the
link unit's busy and the merge flop of its side of the die (links 0 to 7 or 8
to 15). ``card busy`` combines the two side flops with the card-wide
conditions. The word is presented at most 21 UI after the return frame's first
bit at the pins (11.5 UI to the centre of its last bit, 8 UI through the
IDDRX2F and at most 1.6 UI in the DELAYF), and a code's strobe is launched 60
UI after its downlink frame starts (58 UI with the gearbox offset). Every code
whose downlink frame starts later than 17 UI before the first bit of a busy
return frame is therefore rejected, which leaves 113 UI of margin to the bound
of 8 BX in the specification's busy rules. Each further flop on this path costs
4 UI of that margin. A busy raised inside a tracking gap counts from the first
frame after the gap (see the specification's tracking gaps).

Sequencer
---------

The sequencer runs on ctrl_clk. Its state is in STATUS bits 20:16.

.. list-table::
   :header-rows: 1
   :widths: 6 16 56 22

   * - Code
     - State
     - Action
     - Time
   * - 0
     - RESET
     - All domains in reset, PLL_TX in reset, tx_eclk stopped.
     - 1 cycle
   * - 1
     - START
     - Wait for the recovered clock to pass 64 frequency windows, or enter
       holdover if it fails for two windows.
     - 1.31 ms
   * - 2
     - PLL_RESET
     - Select the recovered clock, reset PLL_TX.
     - 1.28 us
   * - 3
     - PLL_WAIT
     - Wait for LOCK high for 1,024 cycles; reset again after 42 ms.
     - lock time + 20.5 us
   * - 4
     - RX_START
     - STOP rx_eclk, reset CLKDIV_L0 and the rx I/O cells, release, release
       the rx domain.
     - 0.8 us
   * - 5
     - TX_START
     - STOP tx_eclk, reset the tx divider, release it, release STOP, then
       release the tx I/O cells on tx_clk.
     - 1 us
   * - 6
     - RX_WAIT
     - Wait for the downlink in SYNC.
     - 
   * - 7
     - CAL
     - Scan 32 steps, park, verify. A failure returns to TX_START.
     - 180 us
   * - 8
     - TX_RELEASE
     - Release the tx domain and let the links run.
     - 1 cycle
   * - 9
     - LOCK_WAIT
     - Wait for the crossing to lock on BX 0.
     - up to one orbit
   * - 10
     - BC
     - Step bc_clk until its rising edge passes the bunch boundary.
     - up to 1.3 ms
   * - 11
     - RUN
     - Busy released. A monitor alarm returns to TX_START, and a PLL_TX
       unlock that lasts 32 cycles (640 ns) returns to PLL_RESET, each
       through DRAIN. A lost recovered clock unlocks PLL_TX first but is
       detected within this time, so it enters HOLD_ENTER through DRAIN
       with the PLL_TX phase and the park kept. The links drain from the
       moment PLL_TX is seen unlocked, because PLL_TX moves its phase as
       soon as a recovered clock that stopped for a short time comes back.
     -
   * - 12
     - HOLD_ENTER
     - rx and tx held in reset, links stopped, wait for PLL_HOLD lock.
     -
   * - 13
     - HOLD_LOCK
     - Switch PLL_TX to hold_clk and wait 1,024 cycles, then for LOCK. A PLL
       that does not lock in 42 ms is reset.
     - lock time + 20.5 us
   * - 14
     - HOLD_TX
     - Restart the tx divider (TX_START).
     - 1 us
   * - 15
     - HOLD_BC
     - Let the links run on the free-running bunch counter and align bc_clk.
     - up to 1.3 ms
   * - 16
     - HOLDOVER
     - Wait for 64 good frequency windows in a row.
     - 1.31 ms at least
   * - 17
     - RETURN
     - Stop the links, switch PLL_TX back, wait for lock, then RX_START and
       the whole calibration. Busy is released in RUN.
     - lock time + 20.5 us
   * - 18
     - DRAIN
     - Start no new frame on the links and the upstream pair, so the frames
       in flight leave whole, then hold the tx domain and its I/O cells in
       reset, stop tx_eclk and go on to HOLD_ENTER, PLL_RESET, TX_START or
       RETURN. The rx domain is already held in reset on the way to
       holdover.
     - 320 ns

Loss of the recovered clock is checked in every state from PLL_RESET to RUN
and in RETURN. A loss in any of them goes through DRAIN to HOLD_ENTER. The detector counts rx_clk in Gray code into the ctrl domain.
Four ctrl_clk cycles without a change mean a loss, which is seen within 8
cycles (160 ns) of the last rx_clk edge. A window of 1,024 ctrl_clk cycles is
good when it counts 2,461 to 2,464 rx_clk cycles. One count is 406 ppm, so
this accepts every clock within 500 ppm and refuses every clock beyond about
1,000 ppm. A bad window is also a loss. While the sequencer itself stops
rx_clk in RX_START, the detector starts its windows again instead of
reporting a loss.

The tx phase calibration runs only in CAL and the bunch clock alignment only
in BC and HOLD_BC. Leaving the state by any path, a loss included, stops the
unit without a result, and a PLL_TX phase step that it has started completes.
Both units step PLL_TX through one arbiter, which serves one step at a time
and takes a waiting request once the served one has dropped, so each wait in
CAL, BC and HOLD_BC ends with a result, a measurement time-out or the step
limit of the alignment.

In holdover the tx edge cannot be measured, because there is no recovered
clock at the pad, so the tx calibration in holdover is the divider restart
and the bunch clock alignment. The tx bunch counter, orbit number and
heartbeat and sub-time-frame counters keep running from their last values
through holdover and through tx resets, and take the received values again
when the crossing relocks.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Reset
     - Clock
     - Asserted by
   * - ctrl (hard)
     - ctrl_clk
     - ``reset_n`` or PLL_LOCAL unlocked. Resets the bus front end and tap.
   * - ctrl
     - ctrl_clk
     - hard ctrl reset or a ctrl soft reset.
   * - rx
     - rx_clk
     - the sequencer (start-up, RX_START, holdover) or an rx soft reset.
   * - rx alive
     - rx_clk
     - hard reset only. Keeps the loss detector's counter and the divider
       detector's toggle running in holdover.
   * - tx
     - tx_clk
     - the sequencer (until calibration, holdover, recalibration) or a tx
       soft reset.
   * - tx I/O
     - tx_clk
     - the sequencer while it restarts the tx divider. Resets the link
       IDDRX2F and ODDRX2F cells, the phase sampler and the calibration
       counters.
   * - tx timing
     - tx_clk
     - ctrl reset only. Resets the bunch phase, counters and the latency
       change count, and the write side of the trigger history.
   * - PHY hold
     - ctrl_clk
     - hard ctrl reset, then ``PHY_RESET_CYCLES`` (500,000, 10 ms) more
       cycles. Drives ``phy_reset_n`` low and holds both eth domains in reset.
   * - eth_rx
     - eth_rx_clk
     - hard reset, PHY hold or an eth_rx soft reset. Resets the receive half
       of the MAC up to the write side of its receive FIFO.
   * - eth_tx
     - eth_tx_clk
     - hard reset, PHY hold or an eth_tx soft reset. Resets everything else
       in the Ethernet unit, the far side of the bridge to the register bus
       (through its own synchronizer on ctrl_clk) and the read side of the
       trigger history.

Every reset is asserted asynchronously and released through a two-stage
synchronizer on its own clock. A tx soft reset keeps the park, the divider
decision and the tx timing counters, so the crossing relocks to the same
cycle and L is unchanged.

Clock crossings
---------------

.. list-table::
   :header-rows: 1
   :widths: 22 12 12 30 24

   * - Signal
     - From
     - To
     - Synchronizer
     - Bound
   * - Crossing FIFO entries (95 bits)
     - rx_clk
     - tx_clk
     - none; read only after the write index has been seen
     - read and tag-checked for busy 2 to 3 tx_clk cycles after the write,
       overwritten 8 BX later; routed 2.2 ns out of context
   * - Write index (3-bit Gray)
     - rx_clk
     - tx_clk
     - rising or falling tx_clk sampler chosen by calibration, then two
       flops
     - seen 2 cycles after the write, at least 8 steps (2.08 ns) from the
       sampling edge; routed 1.0 to 1.2 ns
   * - rx toggle (divider detector)
     - rx_clk
     - tx_clk
     - rising and falling samplers, two more flops each
     - measurement only; majority over 512 cycles
   * - ``rx_rst``, ``rx_sync``, frame edge
     - rx_clk
     - tx_clk
     - two flops, reset to busy
     - 2 cycles
   * - calibrated, holdover, links enable, sampler edge, frame edge used
     - ctrl_clk
     - tx_clk
     - two flops, reset to busy
     - 2 cycles; quasi-static
   * - Measurement request (2-bit Gray), phase and bunch clock
     - ctrl_clk
     - tx_clk
     - two flops
     - 2 cycles
   * - Measurement answer (2-bit Gray) and results
     - tx_clk
     - ctrl_clk
     - two flops on the answer; results held until the next request
     - 2 cycles
   * - Crossing locked, monitor alarm
     - tx_clk
     - ctrl_clk
     - two flops
     - 2 cycles
   * - rx_clk count (13-bit Gray)
     - rx_clk
     - ctrl_clk
     - two flops
     - 2 cycles, one code
   * - ``rx_sync``, frame edge
     - rx_clk
     - ctrl_clk
     - two flops
     - 2 cycles
   * - PLL_TX and PLL_HOLD LOCK
     - PLL
     - ctrl_clk
     - two flops
     - 2 cycles
   * - Configuration (40 bits)
     - ctrl_clk
     - rx_clk
     - two flops and two equal samples in a row
     - 4 cycles after the write
   * - Configuration (36 bits)
     - ctrl_clk
     - tx_clk
     - two flops and two equal samples in a row
     - 4 cycles after the write
   * - Register request and held address and data
     - ctrl_clk
     - rx_clk, tx_clk
     - two flops on the request; fields held from before the request
     - 256 ctrl_clk cycles, then withdrawn
   * - Register answer and read data
     - rx_clk, tx_clk
     - ctrl_clk
     - two flops on the answer; data held while it is high
     - 2 cycles
   * - Latency change seen, card busy (LEDs)
     - tx_clk
     - ctrl_clk
     - two flops
     - 2 cycles
   * - Domain resets
     - ctrl_clk
     - rx_clk, tx_clk
     - asynchronous assert, two-flop release
     - 2 cycles
   * - Link drain request
     - ctrl_clk
     - tx_clk
     - two flops, reset to drained by the tx reset
     - 2 cycles, held 16 ctrl_clk cycles before any stop
   * - ``bc_clk`` sample
     - bc_clk
     - tx_clk
     - two flops
     - measurement only; majority over 256 BX
   * - ``onu_clk`` at its pad
     - onu_clk
     - tx_eclk
     - input gearbox of the pad's own I/O cell, Q read on tx_clk
     - measurement only; majority over 1,024 samples per step
   * - PHASESEL, PHASESTEP
     - ctrl_clk
     - PLL_TX
     - select held 40 ns before a 60 ns pulse
     - 16 cycles between steps
   * - STOP, divider resets, PLL reset, reference select
     - ctrl_clk
     - clock primitives
     - none; changed only in sequencer steps 8 cycles apart
     - 160 ns per step
   * - Receive buffer (4,096 x 9 block RAM)
     - eth_rx_clk
     - eth_tx_clk
     - none; a frame is read only after its commit count is seen, and the
       writer writes only where the read pointer it sees has passed
     - no read meets a write of the same word
   * - Receive buffer commit count (8-bit Gray)
     - eth_rx_clk
     - eth_tx_clk
     - three flops and a register after the Gray decoder
     - seen 4 to 5 cycles after the frame's length is written
   * - Receive buffer read pointer (13-bit Gray)
     - eth_tx_clk
     - eth_rx_clk
     - two flops and a register after the Gray decoder
     - 3 to 4 cycles; the writer sees the buffer fuller than it is
   * - Receive writer running
     - eth_rx_clk
     - eth_tx_clk
     - two flops, reset to running so that only a real stop counts; one
       stage fewer than the commit count, so an eth_rx reset stops the reader
       before it sees the count fall
     - 2 to 3 cycles; the writer stays stopped until the reader has answered
   * - Receive reader flushed
     - eth_tx_clk
     - eth_rx_clk
     - three flops; raised a cycle after the read pointer is cleared
     - 3 to 4 cycles; held until the reader sees the writer run
   * - eth_tx alive, eth_rx alive (one flop each, cleared by the domain's
       reset)
     - eth_tx_clk, eth_rx_clk
     - eth_rx_clk, eth_tx_clk
     - two flops
     - 2 to 3 cycles; the writer stops while the eth_tx side is in reset,
       and no receive event is counted while the eth_rx side is
   * - Receive event counts (4-bit Gray, one per event)
     - eth_rx_clk
     - eth_tx_clk
     - three flops; the eth_tx side follows each count one step a cycle and
       gives a strobe per step
     - seen 3 to 4 cycles after the event; at most one event per burst of
       RX_DV, so a count moves by at most one between samples
   * - RGMII in-band status (4 bits)
     - eth_rx_clk
     - eth_tx_clk
     - two flops and two equal samples in a row
     - 4 cycles; quasi-static
   * - Front-end requests (``sc_links`` to ``sc_req``)
     - eth_tx_clk
     - tx_clk
     - ``async_fifo`` of 16 words, Gray pointers through two flops, a word
       read only after its pointer is seen
     - 2 to 3 cycles; the link timer (20 us) covers words lost in a reset
   * - Front-end replies (``sc_rep`` to ``sc_links``)
     - tx_clk
     - eth_tx_clk
     - ``async_fifo`` of 16 words, as above
     - 2 to 3 cycles
   * - Link block open for requests (``sc_req_open``)
     - tx_clk
     - eth_tx_clk
     - two flops, reset to closed by the eth_tx reset; the source flop is
       cleared by the tx reset and low while the links drain
     - 2 to 3 cycles; a message sent meanwhile meets the request FIFO,
       which the same tx reset has closed
   * - Records and orbit marks (``rec`` to ``record_unit``)
     - tx_clk
     - eth_tx_clk
     - ``async_fifo`` of 16 words, as above; an orbit mark travels in the
       FIFO between the records of two orbits
     - 2 to 3 cycles
   * - ``async_fifo`` resets
     - either side
     - the other side
     - asynchronous assert, two-flop release on each side, so a reset of
       either side empties the FIFO
     - 2 cycles of each clock after the later release
   * - Orbit start (toggle, for the statistics push)
     - tx_clk
     - eth_tx_clk
     - two flops and an edge detector; changes in the first cycles after an
       eth_tx reset are ignored
     - seen 2 to 3 cycles after BX 0; one change per orbit (88.9 us)
   * - History settings (33 bits)
     - eth_tx_clk
     - tx_clk
     - two flops and two equal samples in a row
     - in use 4 cycles after the register write
   * - History entry count (32-bit Gray) and arming epoch
     - tx_clk
     - eth_tx_clk
     - two flops, and a register after the Gray decoder; arming sets the
       count to 0 and toggles the epoch in the same cycle, and the read side
       ignores the count for four cycles after it sees the epoch change; a
       ctrl reset resets both sides together
     - seen at most 50 ns after the write, in which at most two entries are
       written; changes at most once per BX
   * - History state (capturing, wrapped, triggered)
     - tx_clk
     - eth_tx_clk
     - two flops
     - 2 cycles; quasi-static
   * - History trigger entry number (32 bits)
     - tx_clk
     - eth_tx_clk
     - two flops and two equal samples in a row
     - 4 cycles; written once per arming
   * - History memory (32 DP16KD)
     - tx_clk
     - eth_tx_clk
     - none; a read never addresses the 16 slots at and after the entry
       count it sees
     - the count lags the writer by at most two entries, so no read meets a
       write
   * - Register access request and held address and data (bridge)
     - eth_tx_clk
     - ctrl_clk
     - four-phase handshake, two flops on the request; fields held from
       before the request until the acknowledge is seen
     - answered within 256 ctrl_clk cycles by the bus front end
   * - Register access acknowledge and read data (bridge)
     - ctrl_clk
     - eth_tx_clk
     - two flops on the acknowledge; answer held while it is high
     - 2 to 3 cycles
   * - eth_tx reset to the bridge's far side
     - eth_tx reset
     - ctrl_clk
     - asynchronous assert, two-flop release; no access starts for 512
       cycles after the release
     - 2 cycles
   * - eth soft resets and PHY hold
     - ctrl_clk
     - eth_rx_clk, eth_tx_clk
     - asynchronous assert, two-flop release
     - held for 16 ctrl_clk cycles (320 ns) at least; released 2 cycles after
       it ends, and only while the clock runs
   * - ``rgmii_txc`` (ODDRX1F with constant data)
     - eth_tx_clk90
     - pad
     - none; PLL_LOCAL gives both clocks with a fixed phase
     - no data crosses

The tx_clk domain is a single divider output for both sides, so paths
between left and right are timed within one clock.

Verification
------------

The crossing with the phase calibration, divider detector and bunch clock
alignment was placed and routed alone, out of context, on LFE5U-85F speed 8
with ``--freq 160`` (seed 1). ctrl_clk runs at 50 MHz on the card and was held
to the same 160 MHz here.

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Clock
     - Target
     - Fmax
   * - tx_clk
     - 160 MHz
     - 202.8 MHz
   * - rx_clk
     - 160 MHz
     - 329.2 MHz
   * - ctrl_clk
     - 160 MHz
     - 182.9 MHz

You can repeat the run with these commands from the checkout::

   yosys -p "read_slang <yosys datdir>/ecp5/cells_bb.v rtl/link_pkg.sv rtl/rx_pkg.sv \
     rtl/ttc_pkg.sv rtl/sync_bits.sv rtl/reset_sync.sv rtl/divider_detect.sv \
     rtl/tx_phase_cal.sv rtl/bc_clk_align.sv rtl/crossing.sv --top crossing; \
     synth_ecp5 -top crossing -json crossing.json"
   nextpnr-ecp5 --85k --package CABGA756 --speed 8 --out-of-context --freq 160 \
     --json crossing.json --report report.json --detailed-timing-report

The latency cases of the top-level testbench (the tx delay sweep) were run
with the primitive models. Bring-up, calibration, crossing lock and bunch
clock alignment complete in every point. The other testbench cases (steady
traffic, stalls, errors, per-domain resets, clock loss and holdover, return
links), the full-size place and route and the four-state run have not been
run on this version.
