"""Required clock frequencies of the card."""

BUNCH_MHZ = 40.079

# Clock, constraint kind, required MHz, timed by nextpnr in the fabric.
# hold_clk is the PLL_HOLD output itself (25 MHz x 101 x 2 / 7 / 3), a little
# above six times the bunch clock.
CLOCKS = [
    ("onu_clk", "PORT", 6 * BUNCH_MHZ, False),
    ("rx_eclk", "NET", 6 * BUNCH_MHZ, False),
    ("rx_clk", "NET", 3 * BUNCH_MHZ, True),
    ("tx_eclk", "NET", 6 * BUNCH_MHZ, False),
    ("tx_clk", "NET", 3 * BUNCH_MHZ, True),
    ("bc_clk", "NET", BUNCH_MHZ, False),
    ("hold_clk", "NET", 25.0 * 101 * 2 / 7 / 3, False),
    ("osc_25m", "PORT", 25.0, False),
    ("ctrl_clk", "NET", 50.0, True),
    ("rgmii_rxc", "PORT", 125.0, True),
    ("eth_tx_clk", "NET", 125.0, True),
    ("eth_tx_clk90", "NET", 125.0, False),
]

# The constraint file and nextpnr's log both give frequencies to 0.01 MHz.
# Accept a figure that lies at most half that step below the requirement
# (240.47 for 240.474), since it was rounded to the nearest step, and nothing
# lower.
ROUNDING_MHZ = 0.005


def below(mhz, required):
    """True when a written frequency lies below its requirement by more than the rounding."""
    return mhz < required - ROUNDING_MHZ
