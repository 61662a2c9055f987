// Card constants

package ttc_pkg;

  // PLL_TX dynamic phase steps of one eighth of the 480.95 MHz VCO period
  localparam int STEPS_PER_ECLK = 16;
  localparam int STEPS_PER_SCLK = 32;
  localparam int STEPS_PER_BC   = 96;
  localparam int CYCLES_PER_BX  = 3;

  // PLL_TX PHASESEL codes
  localparam logic [1:0] PHASE_SELECT_ECLK = 2'b00;
  localparam logic [1:0] PHASE_SELECT_BC   = 2'b01;

  // tx phase calibration
  localparam int MEASURE_CYCLES = 512;
  localparam int MEASURE_BX     = 256;
  localparam int PARK_OFFSET    = 12;
  localparam int PARK_HYSTERESIS = 1;
  localparam int THETA_NOMINAL  = 21;
  localparam int MARGIN_MIN     = 2;
  localparam int SCORE_MIN      = 8 * MEASURE_CYCLES * 2;
  localparam int ZERO_SCORE_MIN = 12;
  localparam int STEP_SETTLE    = 16;
  localparam int MEASURE_TIMEOUT = 4096;

  // Clock-loss detector
  localparam int LOSS_CYCLES    = 4;
  localparam int FREQ_WINDOW    = 1024;
  localparam int FREQ_LOW       = 2461;
  localparam int FREQ_HIGH      = 2464;
  localparam int RETURN_WINDOWS = 64;

  // Sequencer waits in ctrl_clk cycles
  localparam int PLL_RESET_CYCLES  = 64;
  localparam int LOCK_STABLE       = 1024;
  localparam int LOCK_TIMEOUT      = 1 << 21;
  localparam int UNLOCK_CYCLES     = 32;
  localparam int GDDR_CYCLES       = 8;
  localparam int SOFT_RESET_CYCLES = 16;
  localparam int DRAIN_CYCLES      = 16;
  localparam int ETH_RESET_DELAY_CYCLES = 10000;
  localparam int AVAILABLE_DELAY   = 8;

  // Crossing
  localparam int CROSSING_DEPTH = 8;
  localparam int RX_OK_CYCLES   = 4 * CYCLES_PER_BX;
  // A break of the locked read side holds off the next alignment for longer
  // than a clock loss takes to reach it (160 ns to detect, about 60 ns
  // through the sequencer and the synchronizers)
  localparam int RELOCK_WAIT_CYCLES = 16 * CYCLES_PER_BX;
  localparam int READ_DELAY     = 1;
  localparam logic GEARBOX_OFFSET = 1'b1;

  // Pin-to-pin latency in PLL steps, eight per UI. The sum runs from the
  // start of the first downlink bit (half a UI before its clock edge) through
  // the rx write edge, the first tx_clk edge after it, the crossing pipeline
  // and the link pipeline to the first bit at link_tx. PAD_STEPS covers the
  // rx_clk insertion and the output pad delay of the primitive models.
  localparam int LATENCY_STEPS     = 88 * 8;
  localparam int RX_WRITE_STEPS    = 4 + STEPS_PER_SCLK * (rx_pkg::RX_PIN_TO_STROBE_CYCLES + 1);
  localparam int WRITE_TO_TX_STEPS = STEPS_PER_SCLK - THETA_NOMINAL;
  localparam int CROSSING_STEPS    = STEPS_PER_SCLK * (4 + READ_DELAY) + 16 * int'(GEARBOX_OFFSET);
  localparam int LINK_STEPS        = STEPS_PER_SCLK * link_pkg::LINK_PIPE_CYCLES +
                                     8 * link_pkg::ODDR_LATENCY_UI;
  localparam int PAD_STEPS         = 2;
  localparam int LATENCY_SUM_STEPS = RX_WRITE_STEPS + WRITE_TO_TX_STEPS + CROSSING_STEPS +
                                     LINK_STEPS + PAD_STEPS;

  // Register bus
  localparam int ACCESS_TIMEOUT = 256;
  localparam logic [31:0] CARD_ID = 32'h5454_4301;

  // Register map, word addresses
  localparam logic [15:0] ADDR_SOFT_RESET     = 16'h0010;
  localparam logic [15:0] ADDR_SLOT_NUMBER    = 16'h0011;
  localparam logic [15:0] ADDR_ORBIT_LENGTH   = 16'h0012;
  localparam logic [15:0] ADDR_HBF_LENGTH     = 16'h0013;
  localparam logic [15:0] ADDR_HBF_PER_STF    = 16'h0014;
  localparam logic [15:0] RX_BASE             = 16'h0100;
  localparam logic [15:0] TX_BASE             = 16'h0200;
  localparam logic [15:0] LINKS_BASE          = 16'h1000;
  localparam logic [15:0] FLASH_BASE          = 16'h0500;
  localparam int CTRL_STATUS_WORDS = 7;
  localparam int RX_STATUS_WORDS   = 8;
  localparam int TX_STATUS_WORDS   = 6;

  // Word offsets in the ctrl, rx and tx blocks
  localparam int CTRL_CARD_ID            = 0;
  localparam int CTRL_STATUS             = 1;
  localparam int CTRL_PHASE              = 2;
  localparam int CTRL_BC_PHASE           = 3;
  localparam int CTRL_CAL_COUNT          = 4;
  localparam int CTRL_HOLDOVER_COUNT     = 5;
  localparam int CTRL_RX_FREQUENCY       = 6;
  localparam int RX_CRC_ERROR_COUNT      = 0;
  localparam int RX_SUSPECT_COUNT        = 1;
  localparam int RX_MULTI_HOT_COUNT      = 2;
  localparam int RX_ORBIT_MISMATCH_COUNT = 3;
  localparam int RX_HB_MISMATCH_COUNT    = 4;
  localparam int RX_STATE                = 5;
  localparam int RX_ORBIT                = 6;
  localparam int RX_LAST_COMMAND         = 7;
  localparam int TX_LATENCY_CHANGE_COUNT = 0;
  localparam int TX_BREAK_COUNT          = 1;
  localparam int TX_STATE                = 2;
  localparam int TX_ORBIT                = 3;
  localparam int TX_BUNCH                = 4;
  localparam int TX_LINK_STATE           = 5;

  // eth block, word offsets from ETH_BASE
  localparam logic [7:0] ETH_MAC_ADDRESS_HIGH      = 8'h00;
  localparam logic [7:0] ETH_MAC_ADDRESS_LOW       = 8'h01;
  localparam logic [7:0] ETH_IP_ADDRESS            = 8'h02;
  localparam logic [7:0] ETH_LIMIT_RATE            = 8'h03;
  localparam logic [7:0] ETH_MONITOR_MAC_HIGH      = 8'h04;
  localparam logic [7:0] ETH_MONITOR_MAC_LOW       = 8'h05;
  localparam logic [7:0] ETH_MONITOR_IP            = 8'h06;
  localparam logic [7:0] ETH_MONITOR_PORT          = 8'h07;
  localparam logic [7:0] ETH_STATS_PERIOD          = 8'h08;
  localparam logic [7:0] ETH_STATUS                = 8'h09;
  localparam logic [7:0] ETH_HISTORY_CONTROL       = 8'h10;
  localparam logic [7:0] ETH_HISTORY_TRIGGER       = 8'h11;
  localparam logic [7:0] ETH_HISTORY_POST          = 8'h12;
  localparam logic [7:0] ETH_HISTORY_STATUS        = 8'h13;
  localparam logic [7:0] ETH_HISTORY_COUNT         = 8'h14;
  localparam logic [7:0] ETH_HISTORY_TRIGGER_ENTRY = 8'h15;
  localparam logic [7:0] ETH_COUNTER_BASE          = 8'h40;
  localparam logic [7:0] ETH_LINK_ERROR_BASE       = 8'h60;

  // eth counters, one per event strobe, at ETH_COUNTER_BASE + event
  localparam int EVENT_RX_FRAME        = 0;
  localparam int EVENT_RX_FCS_ERROR    = 1;
  localparam int EVENT_RX_RUNT         = 2;
  localparam int EVENT_RX_OVERSIZE     = 3;
  localparam int EVENT_RX_DROP         = 4;
  localparam int EVENT_RX_BAD_START    = 5;
  localparam int EVENT_TX_FRAME        = 6;
  localparam int EVENT_ARP_REPLY       = 7;
  localparam int EVENT_ICMP_ECHO       = 8;
  localparam int EVENT_IP_ERROR        = 9;
  localparam int EVENT_IP_IGNORED      = 10;
  localparam int EVENT_LIMITER_WAIT    = 11;
  localparam int EVENT_DATAGRAM        = 12;
  localparam int EVENT_REPEAT          = 13;
  localparam int EVENT_RETRY_LATER     = 14;
  localparam int EVENT_MALFORMED       = 15;
  localparam int EVENT_DUPLICATE       = 16;
  localparam int EVENT_PUSH            = 17;
  localparam int EVENT_RECORD_DATAGRAM = 18;
  localparam int EVENT_RECORD_LOST     = 19;
  localparam int ETH_EVENTS            = 20;

  // Reset values
  localparam logic [47:0] MAC_ADDRESS_DEFAULT  = 48'h024E_5454_4300;
  localparam logic [31:0] IP_ADDRESS_DEFAULT   = 32'hC0A8_010A;
  localparam logic [31:0] LIMIT_RATE_DEFAULT   = 32'd50_000_000;
  localparam logic [31:0] LIMIT_RATE_MAX       = 32'd125_000_000;
  localparam logic [15:0] STATS_PERIOD_DEFAULT = 16'd1125;
  localparam logic [12:0] HISTORY_POST_DEFAULT = 13'd4096;
  localparam int          HISTORY_GUARD        = 16;
  localparam int          HISTORY_POST_MAX     = 8192 - HISTORY_GUARD - 1;
  localparam logic [11:0] ORBIT_LENGTH_DEFAULT = 12'd3564;
  localparam logic [7:0]  HBF_LENGTH_DEFAULT   = 8'd1;
  localparam logic [15:0] HBF_PER_STF_DEFAULT  = 16'd256;

endpackage
