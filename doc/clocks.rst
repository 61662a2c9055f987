Clock plan
==========

The card runs on three PLLs, two edge clocks and two edge-clock dividers,
all instantiated in ``rtl/ttc_clocks.sv``. The recovered ONU clock drives
the receive edge clock directly. A transmit PLL locked to the same clock
drives the transmit edge clock, which an edge-clock bridge carries to the
I/O banks on both sides of the device. A local 25 MHz oscillator feeds a
PLL for the control and Ethernet clocks and a second PLL that replaces the
ONU clock as the transmit reference in holdover.

Clock tree
----------

================  ==========  ==============================================  =====================================
Clock             Frequency   Source and placement                            Loads
================  ==========  ==============================================  =====================================
``rx_eclk``       240.47 MHz  ``onu_clk`` pad N6 (PCLKT7_1), ECLKSYNC0 of     downlink IDDRX2F
                              bank 7, ECLK0 of bank 7
``rx_clk``        120.24 MHz  CLKDIVF /2 at CLKDIV_L0 (``X0/Y46/CLKDIV0``)    downlink unit up to the crossing
``tx_eclk``       240.47 MHz  PLL_TX CLKOS, ECLKBRIDGECS1 and BRGECLKSYNC1    every ODDRX2F, every return-link
                              at the left edge, ECLK1 of banks 2, 3, 6, 7     IDDRX2F, the phase sampler
``tx_clk``        120.24 MHz  one CLKDIVF /2 of ``tx_eclk``, placed at        every tx SCLK and all tx fabric logic
                              CLKDIV_R1 (``X126/Y46/CLKDIV1``)
``bc_clk``        40.08 MHz   PLL_TX CLKOS2, primary clock                    ``bc_clk_mon`` and its phase check
``hold_clk``      240.48 MHz  PLL_HOLD CLKOS (lower right)                    PLL_TX reference in holdover
``ctrl_clk``      50 MHz      PLL_LOCAL CLKOP (lower left)                    register bus, sequencer, flash
``eth_tx_clk``    125 MHz     PLL_LOCAL CLKOS                                 RGMII transmit data and the whole
                                                                              eth_tx domain of the Ethernet unit
``eth_tx_clk90``  125 MHz     PLL_LOCAL CLKOS2, 2 ns after ``eth_tx_clk``     ``rgmii_txc``
``eth_rx_clk``    125 MHz     PHY's ``rgmii_rxc``, pad A18 (PCLKT1_0), on a   RGMII receive and the receive half
                              primary clock                                   of the MAC
================  ==========  ==============================================  =====================================

The constraint file gives every clock a FREQUENCY at or above the frequency
that it runs at, rounded up to 0.01 MHz (240.48 MHz for the 240.474 MHz edge
clocks, six times the 40.079 MHz bunch clock). ``scripts/check_constraints.py``
holds the constraint file, and ``scripts/check_pnr.py`` the target of every
clock in nextpnr's timing report, against one table of required frequencies in
``scripts/clock_requirements.py``. Both files give frequencies to 0.01 MHz, so
a figure up to 0.005 MHz below its requirement is taken as rounded and passes,
and any lower figure fails. The routed check also fails when ``rx_clk``,
``tx_clk``, ``ctrl_clk``, ``eth_tx_clk`` or ``rgmii_rxc`` is missing from the
timing report, since these clock fabric logic.

PLL_TX is locked at the upper-left site (``X1/Y4/EHXPLL_UL``), because only
the upper-left and lower-left PLLs reach the left-side edge-clock inputs that
feed ECLKBRIDGECS1. The upper-right PLL stays free for a right-side PLL_TX.
PLL_LOCAL and PLL_HOLD are locked to the lower-left and lower-right sites.
The edge-clock cells (ECLKSYNCB, ECLKBRIDGECS, CLKDIVF) are placed by
nextpnr's packer, which ignores placement attributes on them. The sites in
the table are where it put them in the probe recorded in ``runs/``.

The transmit edge clock takes this route, all of it on dedicated wires:
PLL_TX CLKOS, the left-edge ECLK input mux of bank 7 (``JECLKI1``),
ECLKBRIDGECS1 input CLK0, BRGECLKSYNC1, the bridge spine
(``G_JLECLK1``, ``G_JBRGECLK1``), and the bridge input (``JBRGECLK1``) of
the ECLK1 buffer in each of banks 7, 6, 2 and 3.

Clock module ports
------------------

``ttc_clocks`` contains the primitives and nothing but the reference
multiplexer. Every control input is asynchronous to the clock it acts on.
The sequencer drives them from ``ctrl_clk`` registers.

====================  =====  =====  =====================================================================
Port                  Dir    Width  Function
====================  =====  =====  =====================================================================
``onu_clk``           in     1      ONU clock, straight from the top-level port
``osc_25m``           in     1      25 MHz oscillator, straight from the top-level port
``rx_stop``           in     1      STOP of the rx ECLKSYNCB, high stops ``rx_eclk``
``rx_div_reset``      in     1      RST of CLKDIV_L0, active high
``rx_align``          in     1      ALIGNWD of CLKDIV_L0, each pulse slips ``rx_clk`` by one ``rx_eclk``
                                    cycle
``rx_eclk``           out    1      receive edge clock
``rx_clk``            out    1      receive fabric clock
``ref_hold``          in     1      PLL_TX reference, 0 selects ``onu_clk``, 1 selects ``hold_clk``
``tx_pll_reset``      in     1      RST of PLL_TX, active high
``tx_phase_select``   in     2      PHASESEL of PLL_TX: 00 selects CLKOS (``tx_eclk``), 01 selects
                                    CLKOS2 (``bc_clk``)
``tx_phase_dir``      in     1      PHASEDIR: 0 delays, 1 advances
``tx_phase_step``     in     1      PHASESTEP: one step of 0.260 ns per pulse, applied on the falling edge
``tx_phase_load``     in     1      PHASELOADREG, pulse to load the phase register
``tx_pll_lock``       out    1      LOCK of PLL_TX
``tx_stop``           in     1      STOP of the bridge ECLKSYNCB, high stops ``tx_eclk`` in all four banks
``tx_div_reset``      in     1      RST of the tx CLKDIVF, active high
``tx_align``          in     1      ALIGNWD of the tx CLKDIVF
``tx_eclk``           out    1      transmit edge clock
``tx_clk``            out    1      transmit fabric clock and every tx SCLK
``bc_clk``            out    1      rebuilt bunch clock
``hold_clk``          out    1      holdover reference, also for a frequency check
``hold_pll_lock``     out    1      LOCK of PLL_HOLD
``ctrl_clk``          out    1      control clock
``eth_tx_clk``        out    1      RGMII transmit clock
``eth_tx_clk90``      out    1      RGMII transmit clock delayed by 90 degrees
``local_pll_lock``    out    1      LOCK of PLL_LOCAL
====================  =====  =====  =====================================================================

Hold PHASESEL and PHASEDIR steady for at least 5 ns before a step, and keep
PHASESTEP high for at least 5 ns and PHASELOADREG for 10 ns (the figures
ecppll gives for these inputs). One ``ctrl_clk`` cycle (20 ns) meets all
three. The top level must name the
nets on these outputs exactly as in the table (``rx_eclk``, ``rx_clk``,
``tx_eclk``, ``tx_clk``, ``bc_clk``, ``hold_clk``, ``ctrl_clk``,
``eth_tx_clk``, ``eth_tx_clk90``), because the constraint file sets their
frequencies by net name.

PLL settings
------------

Every PLL uses internal feedback from the CLKOP divider (FEEDBK_PATH
``INT_OP``), so no primary clock is spent on feedback. The output frequency
is f_in × CLKFB_DIV / CLKI_DIV × CLKOP_DIV / CLK_DIV of the output, and the
VCO runs at f_in / CLKI_DIV × CLKFB_DIV × CLKOP_DIV.

==========  =========  ========  =========  =========  ===========  =========  ============================
PLL         f_in       CLKI_DIV  CLKFB_DIV  CLKOP_DIV  PFD          VCO        Outputs (divider)
==========  =========  ========  =========  =========  ===========  =========  ============================
PLL_TX      240.47     1         1          2          240.47 MHz   480.95     CLKOS 240.47 (2),
                                                                               CLKOS2 40.08 (12)
PLL_LOCAL   25         1         2          10         25 MHz       500        CLKOP 50 (10), CLKOS 125 (4),
                                                                               CLKOS2 125 (4)
PLL_HOLD    25         7         101        2          3.5714 MHz   721.43     CLKOS 240.476 (3),
                                                                               CLKOP 360.71 unused (2)
==========  =========  ========  =========  =========  ===========  =========  ============================

The limits below are the ones ecppll applies (input 8 to 400 MHz, phase
detector 3.125 to 400 MHz, VCO 400 to 800 MHz, outputs up to 400 MHz). They
agree with the sysCLOCK PLL timing figures of the ECP5 and ECP5-5G Family
Data Sheet that the architecture uses. The data sheet itself was not
rechecked for this plan.

=========================  ==========  ===========  =============================================
Figure                     Value       Limit        Margin
=========================  ==========  ===========  =============================================
PLL_TX VCO                 480.95 MHz  400 MHz min  20.2% above the minimum
PLL_TX phase detector      240.47 MHz  400 MHz max  40% below the maximum
PLL_LOCAL VCO              500 MHz     400 MHz min  25% above the minimum
PLL_HOLD phase detector    3.5714 MHz  3.125 MHz    14.3% above the minimum
PLL_HOLD VCO               721.43 MHz  800 MHz max  9.8% below the maximum
PLL_HOLD CLKOP             360.71 MHz  400 MHz max  9.8% below the maximum
=========================  ==========  ===========  =============================================

An oscillator error of ±100 ppm moves the PLL_HOLD phase detector by
±0.00036 MHz, so the 14.3% margin holds at any oscillator tolerance a
board would use.

``hold_clk`` is 25 MHz × 101 × 2 / 7 / 3 = 240.4762 MHz, against
6 × 40.079 MHz = 240.4740 MHz, so it runs 9.1 ppm fast with an exact
oscillator. The oscillator error adds to this one for one (a ±50 ppm part
gives -41 to +59 ppm). The specification compares this figure with the
front-end receivers' tolerance. Only CLKI_DIV 1 to 8 keep the phase detector
at or above 3.125 MHz, and an exhaustive search over every divider setting
inside the limits gives these best offsets: 4 960 ppm for CLKI_DIV 1 to 3,
628 ppm for 4 and 8 (8 puts the phase detector exactly on its minimum),
-1 971 ppm for 5, -3 704 ppm for 6 and 9.1 ppm for 7. ecppll does not find
the CLKI_DIV 7 setting itself, because its search stops at CLKFB_DIV 80. The
Trellis database holds CLKFB_DIV in a 7-bit field, so 101 is a legal value.

``ttc_clocks`` sets the loop-filter attributes of every PLL to the values
ecppll writes (ICP_CURRENT 12, LPF_RESISTOR 8, MFG_ENABLE_FILTEROPAMP 1,
MFG_GMCREF_SEL 2), because nextpnr writes zero for each one that is absent.
The vendor tool picks the charge-pump current and filter resistor for each
divider setting, so the PLL_HOLD loop, with a 3.57 MHz phase detector and a
feedback ratio of 202, runs on settings that nobody has checked for it.

The PLL_TX phase step is one eighth of a VCO period, 2.079 ns / 8 =
0.260 ns, for both CLKOS and CLKOS2. Eight steps move ``tx_eclk`` by one
unit interval, and 96 steps turn ``bc_clk`` once.

PLL_LOCAL gives CLKOS and CLKOS2 the same divider and CLKOS2 a coarse phase
one VCO period later (CPHASE 4 against 3), which is 2 ns or 90 degrees at
125 MHz.

Reference selection
-------------------

The architecture selects the PLL_TX reference with a DCSC. nextpnr 0.11.1,
the version this project builds with, places a DCSC but fails to route any
design that contains one (an assertion in router1, an unroutable DCSC output
in router2, on both the 25k and 85k devices). ``ttc_clocks`` therefore
selects the reference with a kept LUT multiplexer whose output goes through
a DCCA onto a primary clock, which reaches the PLL CLKI through its
reference mux. This behaves like the DCSC with MODESEL high: the switch is
immediate and may glitch, so PLL_TX loses lock and relocks after every
change of ``ref_hold``. The sequencer already stops the links for that
relock at holdover entry and exit, and a glitchless switch would hang on the
dead clock anyway.

The multiplexer puts the ONU clock through general routing (2.8 ns from the
pad to the LUT and 2.6 ns on to the DCCA in the probe) and adds the routing
jitter of that path to the PLL_TX reference.
The delay changes from build to build, but the tx phase is calibrated
against the ``onu_clk`` pad after every lock, so it does not reach the link
latency. The added jitter was not measured.

In silicon the ``onu_clk`` pad (PL44A) also has a dedicated path into the
reference mux of PLL_UL, and that mux has a select input of its own
(PLLREFCS). Neither Yosys nor nextpnr offers it as a primitive, so the
project cannot use it.

Transmit dividers
-----------------

All tx fabric logic and the SCLK of every tx I/O cell on both sides run on
one divider. This keeps the whole tx domain on one clock net, so nextpnr
checks setup and hold on every path between the left and right sides,
including the fan-out from the crossing to the right-side ODDRX2F inputs.
The probe shows such a path in nextpnr's ``tx_clk`` critical-path report
(5.3 ns of routing across the device into a right-side ``TXDATA0``).

Two dividers (CLKDIV_L1 and CLKDIV_R1) would put the two sides on two clock
nets. nextpnr does not check paths between two clock nets (it lists only
their maximum delay), so every left-to-right crossing would need to be listed
and bounded by hand from routed delays, with up to 0.5 UI (1.04 ns) of
edge-clock skew between them. nextpnr 0.11.1 cannot build this either: its
packer assigns every CLKDIVF on the bridged edge clock to the first bank in
which that clock was promoted and fails on the second one.

With one divider, the I/O cells on the side away from the divider see their
SCLK shifted against their own ECLK1 by the bridge skew between the two
sides. nextpnr places the divider at CLKDIV_R1, so the left side (banks 6
and 7) is the far side. nextpnr models every bridge and edge-clock pip as
50 ps and gives all four banks the same 0.200 ns from BRGECLKSYNC1, so it
reports no skew at all, and the gearbox transfer between SCLK and ECLK inside
an I/O cell is not timed in either scheme. If the skew moved that transfer to
the other ECLK edge in some builds, every far-side link would move by 2 UI
against the near side. The phase sampler cannot see this, because a clock
sampled at its own rate gives the same pattern in either word grouping. Only
a measurement at the pins of both sides would show it, for example a
right-side output looped back to a left-side input, and the plan has no such
loop. The bridge skew therefore stays an assumed figure in the I/O timing
budget. The
ECP5 and ECP5-5G High-Speed I/O Interface technical note was not available in
full for this plan, and what it says about ECLKBRIDGECS with a shared CLKDIV
is unchecked.

tx phase sampler
----------------

The phase calibration samples the ONU clock at the ``onu_clk`` pad with the
input gearbox of that pad's own I/O cell, clocked by ``tx_eclk`` on ECLK1 of
bank 7. In the Trellis routing graph the pad wire (``JPADDIA_PIO`` at
``X0/Y44``) feeds the I/O logic, the PCLKT7_1 input of the edge clocks and the
fabric in parallel, each on a connection without configuration bits. The
sampler therefore sees the pad itself, as the return-link samplers see
theirs, and no fabric route of the build enters the measurement.

nextpnr's packer refuses an IDDRX2F whose pad has any other load (``IDDRX2F
'phase_sampler' D input must be connected only to a top level input``). The
top level therefore instantiates the packed cell (IOLOGIC) that the packer
would have made from the IDDRX2F, with the same settings, its BEL on the I/O
logic of the pad (``X0/Y44/IOLOGICA``) and SLIP tied low. nextpnr takes such
a cell as it stands and promotes its ECLK like any other. The configuration
it writes for the pad's tile is the one it writes for an IDDRX2F on a pad of
its own, and the router connects PADDI through the fixed pip
``JPADDIA_PIO -> PADDIA_IOLOGIC``. ``scripts/check_constraints.py`` fails when
the BEL is not the I/O logic of the ball that ``onu_clk`` is placed on, and the
routed clock report fails when the sampler is fed from anything but that pad
wire.

Because the IOLOGIC cell is nextpnr's own, its settings and port names follow
nextpnr 0.11.1. A later nextpnr that renames them needs the instance changed
with it. ``flow/io_cells.sv`` declares the cell for Yosys, and
``sim/ecp5/IOLOGIC.sv`` models it as an IDDRX2F.

Ethernet clocks and resets
--------------------------

The Ethernet unit runs on two clocks. ``eth_rx_clk`` is the PHY's receive
clock, taken from its PCLK pad straight onto a primary clock. It clocks the
RGMII input cells and the receive half of the MAC up to the write side of the
receive FIFO, and nothing else. Its frequency is the PHY's, which may differ
from ``eth_tx_clk`` by the two oscillators' tolerances (up to 100 ppm each),
and the clock stops while the PHY is in reset or has no link. ``eth_tx_clk``
and ``eth_tx_clk90`` come from PLL_LOCAL, so they run whenever ``ctrl_clk``
runs. ``eth_tx_clk`` clocks the transmit half of the MAC and everything after
the receive FIFO. ``eth_tx_clk90`` clocks only the ODDRX1F that forms
``rgmii_txc``, whose edges then fall in the middle of the transmit data eye.
The constraint file gives ``rgmii_rxc`` 125 MHz on its port and
``eth_tx_clk`` and ``eth_tx_clk90`` 125 MHz on their nets.

Each eth domain has its own reset, asserted asynchronously and released
through a two-stage synchronizer on its own clock.

=============  ============  ==================================================
Reset          Clock         Asserted by
=============  ============  ==================================================
eth_rx         eth_rx_clk    ``reset_n``, PLL_LOCAL unlocked, the PHY hold, or
                             ``SOFT_RESET`` bit 3
eth_tx         eth_tx_clk    ``reset_n``, PLL_LOCAL unlocked, the PHY hold, or
                             ``SOFT_RESET`` bit 4
=============  ============  ==================================================

The PHY hold keeps ``phy_reset_n`` low and both eth domains in reset for
``PHY_RESET_CYCLES`` ctrl_clk cycles (500,000, 10 ms) after the hard ctrl
reset ends, a typical PHY's minimum reset time after its supply and clock are
stable. The figure is assumed, since the PHY is not named, and the testbench
builds the card with a shorter value. An eth_rx reset is released only while
the PHY sends ``rgmii_rxc``. A soft reset of either eth domain starts 200 us
after the ``SOFT_RESET`` write, so that the reply to the write leaves the card
first, and is held for 16 ctrl_clk cycles. The crossings of the Ethernet unit
are listed in the clock crossings of the interface document.

Start-up of the clock tree
--------------------------

PLL_LOCAL starts from the oscillator and brings up ``ctrl_clk``. The
sequencer then waits for ``hold_pll_lock`` and for ``tx_pll_lock``. It
starts each edge clock with its divider in this order: raise STOP, raise the
divider reset, drop the divider reset, drop STOP. Because the bridge
ECLKSYNCB stops and restarts ``tx_eclk`` in all four banks at once, one tx
divider starts on a known edge. The rx side repeats the sequence with
``rx_stop`` and ``rx_div_reset`` before word alignment with ``rx_align``.

What was checked
----------------

The probe in ``flow/probe/`` (``bash flow/probe/run.sh``) checks that the
bridged edge clock routes to ECLK1 of banks 2, 3, 6 and 7, that the PLLs,
the reference DCCA, the dividers and the phase sampler on the ``onu_clk`` pad
place and route, and that the result packs into a bitstream. It also
confirms the two nextpnr refusals and the DCSC failure above. The clock
probe's run record keeps the commands and report excerpts. The PLL settings
were checked against ecppll's limits and by exhaustive search, not in
simulation or on a device. Jitter, the loop-filter settings and the bridge
skew are unchecked. That the sampler on the ``onu_clk`` pad works rests on
the Trellis database and nextpnr's bitstream writer, and it has not been
tried on a device.
