// Link constants and codes

package link_pkg;

  localparam int LINK_COUNT = 16;

  // Transmit latency. LINK_PIPE_CYCLES counts tx_clk cycles from the edge
  // that launches tx_bx_strobe into ttc_links to the tx_clk edge at which
  // the ODDRX2F takes the word that holds the first bit of the frame.
  // ODDR_LATENCY_UI is the assumed GDDRX2 transmit latency from that edge to
  // D0 at the pad, with the ODDRX2F reset released while tx_eclk is stopped.
  // gearbox_offset adds 2 UI on top of both. The crossing pads to L with
  // these two values, so nothing in the link files reads them.
  /* verilator lint_off UNUSEDPARAM */
  localparam int LINK_PIPE_CYCLES = 5;
  localparam int ODDR_LATENCY_UI  = 8;
  /* verilator lint_on UNUSEDPARAM */

  // Front-end message channel
  localparam logic [7:0] MSG_TIMING     = 8'h01;
  localparam logic [7:0] MSG_SC_REQUEST = 8'h02;
  localparam int MESSAGE_SYMBOLS  = 40;
  localparam int MESSAGE_SLOT_BX  = 44;
  localparam int BODY_SYMBOLS     = 36;

  // Return and upstream message channel
  localparam logic [5:0] SYM_ACK      = 6'h01;
  localparam logic [5:0] SYM_BUFFER   = 6'h02;
  localparam logic [5:0] SYM_SC_REPLY = 6'h03;
  localparam logic [5:0] SYM_TRACK    = 6'h04;
  localparam logic [5:0] SYM_REPORT   = 6'h10;
  localparam int ACK_BODY_SYMBOLS      = 6;
  localparam int BUFFER_BODY_SYMBOLS   = 2;
  localparam int SC_REPLY_BODY_SYMBOLS = 8;
  localparam int REPORT_BODY_SYMBOLS   = 12;

  // Frames after a TRACK message that the card ignores
  localparam int TRACK_IGNORED = 38;

  // Tracking interval code N after a tx reset, an interval of 128 x (N + 1) frames
  localparam logic [5:0] TRACK_INTERVAL_DEFAULT = 6'd31;

  // Record kinds in the return buffers
  localparam logic [1:0] RECORD_ACK      = 2'd1;
  localparam logic [1:0] RECORD_BUFFER   = 2'd2;

  // Return-link alignment states
  localparam logic [1:0] ALIGN_SCAN    = 2'd0;
  localparam logic [1:0] ALIGN_HUNT    = 2'd1;
  localparam logic [1:0] ALIGN_PRESYNC = 2'd2;
  localparam logic [1:0] ALIGN_SYNC    = 2'd3;

  // Register map, word addresses on the tx register port
  localparam logic [11:0] REG_LINK_ENABLE    = 12'h000;
  localparam logic [11:0] REG_ACK_WINDOW     = 12'h001;
  localparam logic [11:0] REG_TRACK_INTERVAL = 12'h002;
  localparam logic [11:0] REG_CARD_STATUS    = 12'h003;
  localparam logic [11:0] REG_LINK_SYNC      = 12'h004;
  localparam logic [11:0] REG_LINK_SCANNING  = 12'h005;
  localparam logic [11:0] REG_LINK_BUSY      = 12'h006;
  localparam logic [11:0] REG_RESCAN         = 12'h007;
  localparam logic [11:0] REG_ACCEPTED_COUNT = 12'h008;
  localparam logic [11:0] REG_REJECTED_COUNT = 12'h009;
  localparam logic [11:0] REG_REPORT_COUNT   = 12'h00A;
  localparam logic [11:0] REG_LINK_BASE      = 12'h100;

  // Per-link registers at REG_LINK_BASE + 16 * link. The counters keep
  // their register offset as their word in the statistics RAM.
  localparam logic [3:0] LINK_STATE               = 4'h0;
  localparam logic [3:0] LINK_EYE                 = 4'h1;
  localparam logic [3:0] COUNT_FRAME              = 4'h2;
  localparam logic [3:0] COUNT_CORRECTED          = 4'h3;
  localparam logic [3:0] COUNT_UNCORRECTABLE      = 4'h4;
  localparam logic [3:0] COUNT_SUSPECT            = 4'h5;
  localparam logic [3:0] COUNT_SYNC_LOSS          = 4'h6;
  localparam logic [3:0] COUNT_BUSY               = 4'h7;
  localparam logic [3:0] COUNT_ACK_STROBE         = 4'h8;
  localparam logic [3:0] COUNT_MESSAGE_DROP       = 4'h9;
  localparam logic [3:0] COUNT_RECORD_DROP        = 4'hA;
  localparam logic [3:0] COUNT_SCAN               = 4'hB;
  localparam logic [3:0] COUNT_PROBE              = 4'hC;
  localparam logic [3:0] LINK_RECORD_LEVEL        = 4'hD;
  localparam logic [3:0] LINK_REQUEST_LEVEL       = 4'hE;

  // Hamming (12,8) check bits, no complement
  function automatic logic [3:0] hamming_check(input logic [7:0] s);
    hamming_check[0] = s[0] ^ s[1] ^ s[3] ^ s[5] ^ s[6];
    hamming_check[1] = s[0] ^ s[1] ^ s[4] ^ s[6] ^ s[7];
    hamming_check[2] = s[2] ^ s[3] ^ s[5] ^ s[6] ^ s[7];
    hamming_check[3] = s[1] ^ s[2] ^ s[4] ^ s[5] ^ s[7];
  endfunction

  // Frame with complemented check bits
  function automatic logic [11:0] hamming_encode(input logic [7:0] s);
    return {s, ~hamming_check(s)};
  endfunction

  // Frame with plain check bits, the linear part of hamming_encode
  function automatic logic [11:0] hamming_linear(input logic [7:0] s);
    return {s, hamming_check(s)};
  endfunction

  function automatic logic [3:0] hamming_syndrome(input logic [11:0] frame);
    return hamming_check(frame[11:4]) ^ ~frame[3:0];
  endfunction

  // Data bit to flip for a syndrome, zero when no data bit is in error
  function automatic logic [7:0] hamming_flip(input logic [3:0] syndrome);
    case (syndrome)
      4'h3:    hamming_flip = 8'h01;
      4'hB:    hamming_flip = 8'h02;
      4'hC:    hamming_flip = 8'h04;
      4'h5:    hamming_flip = 8'h08;
      4'hA:    hamming_flip = 8'h10;
      4'hD:    hamming_flip = 8'h20;
      4'h7:    hamming_flip = 8'h40;
      4'hE:    hamming_flip = 8'h80;
      default: hamming_flip = 8'h00;
    endcase
  endfunction

  function automatic logic hamming_uncorrectable(input logic [3:0] syndrome);
    return syndrome == 4'h6 || syndrome == 4'h9 || syndrome == 4'hF;
  endfunction

  // Scramble one payload, P[7] first. state[k] is the scrambled bit sent
  // k + 1 positions earlier, and the new state is the returned S[6:0].
  function automatic logic [7:0] scramble(input logic [6:0] state, input logic [7:0] payload);
    logic [6:0] history;
    logic bit_out;
    history = state;
    for (int i = 7; i >= 0; i--) begin
      bit_out = payload[i] ^ history[5] ^ history[6];
      scramble[i] = bit_out;
      history = {history[5:0], bit_out};
    end
  endfunction

  // Descramble one received payload with the previous scrambled bits
  function automatic logic [7:0] descramble(input logic [6:0] state, input logic [7:0] scrambled);
    logic [6:0] history;
    history = state;
    for (int i = 7; i >= 0; i--) begin
      descramble[i] = scrambled[i] ^ history[5] ^ history[6];
      history = {history[5:0], scrambled[i]};
    end
  endfunction

  // CRC-8 x^8 + x^2 + x + 1 over one 2-bit symbol, MSB first
  function automatic logic [7:0] crc8_symbol(input logic [7:0] crc, input logic [1:0] symbol);
    logic [7:0] value;
    value = crc;
    for (int i = 1; i >= 0; i--) begin
      if (value[7] ^ symbol[i]) value = {value[6:0], 1'b0} ^ 8'h07;
      else                      value = {value[6:0], 1'b0};
    end
    return value;
  endfunction

  // CRC-6 x^6 + x + 1 over one 6-bit symbol, MSB first
  function automatic logic [5:0] crc6_symbol(input logic [5:0] crc, input logic [5:0] symbol);
    logic [5:0] value;
    value = crc;
    for (int i = 5; i >= 0; i--) begin
      if (value[5] ^ symbol[i]) value = {value[4:0], 1'b0} ^ 6'h03;
      else                      value = {value[4:0], 1'b0};
    end
    return value;
  endfunction

  // Trigger index of a one-hot code, n + 1 for bit n
  function automatic logic [4:0] trigger_index(input logic [15:0] code);
    trigger_index = 5'd0;
    for (int i = 15; i >= 0; i--) begin
      if (code[i]) trigger_index = 5'(i + 1);
    end
  endfunction

endpackage
