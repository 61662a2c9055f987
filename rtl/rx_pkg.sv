// Downlink receive package

package rx_pkg;

  // Frame geometry
  localparam int RX_WORD_BITS       = 4;
  localparam int RX_LANE_FRAME_BITS = 12;
  localparam int RX_PAYLOAD_BITS    = 20;
  localparam int RX_BX_CYCLES       = 3;

  // Shortest orbit in BX
  localparam int RX_ORBIT_LENGTH_MIN = 544;

  // Delineation thresholds
  localparam int RX_PRESYNC_FRAMES   = 16;
  localparam int RX_SYNC_LOSS_FRAMES = 4;

  // Word alignment timing
  localparam int RX_SLIP_SPACING_CYCLES = 4;
  localparam int RX_SLIP_SETTLE_CYCLES  = 10;
  localparam logic [1:0] RX_ALIGNED_OFFSET = 2'd3;

  // Pin-to-strobe latency
  //
  // The IDDRX2F presents a word on the rx_clk edge RX_IDDR_LATENCY_UI after its Q0 bit is centred at the pins.
  // Alignment leaves the first bit of every frame in Q0, and the word transfer follows rx_clk, so rx_bx_strobe is set
  // on the rx_clk edge RX_PIN_TO_STROBE_UI after the first bit of its frame, whichever rx_eclk edge CLKDIV_L0 started
  // on and however many slips alignment took.
  /* verilator lint_off UNUSEDPARAM */
  localparam int RX_IDDR_LATENCY_UI      = 8;
  localparam int RX_FABRIC_CYCLES        = 4;
  localparam int RX_PIN_TO_STROBE_UI     = 8 + RX_IDDR_LATENCY_UI + RX_WORD_BITS * RX_FABRIC_CYCLES;
  localparam int RX_PIN_TO_STROBE_CYCLES = RX_PIN_TO_STROBE_UI / RX_WORD_BITS;
  /* verilator lint_on UNUSEDPARAM */

  // Trigger code bits
  localparam int CODE_ORBIT = 0;
  localparam int CODE_HB    = 1;

  // Slot message types
  localparam logic [7:0] MESSAGE_ORBIT_NUMBER    = 8'h01;
  localparam logic [7:0] MESSAGE_TIMING_SETTINGS = 8'h02;
  localparam logic [7:0] MESSAGE_COMMAND         = 8'h03;

  typedef enum logic [2:0] {
    RX_HUNT,
    RX_PRESYNC,
    RX_ALIGN,
    RX_ALIGN_CHECK,
    RX_SYNC
  } rx_state_t;

  // Rebuild the interleaved frame from both lanes, first UI in bit 11
  function automatic logic [23:0] frame_from_lanes(logic [11:0] lane0, logic [11:0] lane1);
    logic [23:0] frame;
    for (int ui = 0; ui < RX_LANE_FRAME_BITS; ui++) begin
      frame[23 - 2 * ui] = lane0[11 - ui];
      frame[22 - 2 * ui] = lane1[11 - ui];
    end
    return frame;
  endfunction

  // Take the scrambled payload from the first ten UI of both lanes
  function automatic logic [19:0] payload_from_lanes(logic [9:0] lane0, logic [9:0] lane1);
    logic [19:0] payload;
    for (int ui = 0; ui < 10; ui++) begin
      payload[19 - 2 * ui] = lane0[9 - ui];
      payload[18 - 2 * ui] = lane1[9 - ui];
    end
    return payload;
  endfunction

  // Compute CRC-4 (x^4 + x + 1) over the scrambled payload, first bit in bit 19
  function automatic logic [3:0] crc4(logic [19:0] data);
    logic [3:0] crc;
    logic       feedback;
    crc = 4'h0;
    for (int i = 19; i >= 0; i--) begin
      feedback = crc[3] ^ data[i];
      crc      = {crc[2:0], 1'b0} ^ {2'b00, feedback, feedback};
    end
    return crc;
  endfunction

  // Give the linear frame check, which is 4'hF for a frame that matches its complemented CRC
  function automatic logic [3:0] frame_check(logic [23:0] frame);
    return crc4(frame[23:4]) ^ frame[3:0];
  endfunction

  // Descramble x^7 + x^6 + 1 with the last seven scrambled bits of the previous frame
  function automatic logic [19:0] descramble(logic [19:0] scrambled, logic [6:0] previous);
    logic [26:0] stream;
    logic [19:0] payload;
    stream = {previous, scrambled};
    for (int i = 0; i < RX_PAYLOAD_BITS; i++)
      payload[i] = stream[i] ^ stream[i + 6] ^ stream[i + 7];
    return payload;
  endfunction

  // Update CRC-8 (x^8 + x^2 + x + 1) with one byte, most significant bit first
  function automatic logic [7:0] crc8_update(logic [7:0] crc, logic [7:0] data);
    logic [7:0] next;
    logic       feedback;
    next = crc;
    for (int i = 7; i >= 0; i--) begin
      feedback = next[7] ^ data[i];
      next     = {next[6:0], 1'b0} ^ {5'b00000, feedback, feedback, feedback};
    end
    return next;
  endfunction

  // Give the body length of a slot message type, 0 when unknown
  function automatic logic [2:0] message_body_bytes(logic [7:0] message_type);
    case (message_type)
      MESSAGE_ORBIT_NUMBER:    return 3'd4;
      MESSAGE_TIMING_SETTINGS: return 3'd7;
      MESSAGE_COMMAND:         return 3'd3;
      default:                 return 3'd0;
    endcase
  endfunction

  // Count the slips that bring a frame ending at this word position to the aligned position
  function automatic logic [1:0] slips_to_align(logic [1:0] offset);
    return offset + 2'd1;
  endfunction

endpackage
