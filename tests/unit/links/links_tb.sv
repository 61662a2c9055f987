// Link block testbench

`timescale 1ps/1ps

module links_tb;

  import link_pkg::*;

  localparam int UI            = 2079;
  localparam int ORBIT_LENGTH  = 256;
  localparam int LATENCY       = (LINK_PIPE_CYCLES * 4 + ODDR_LATENCY_UI) * UI;
  localparam int TX_CYCLE      = 4 * UI;
  localparam int REACTION      = 40 * UI;
  localparam int DRIFT_LINK    = 5;
  localparam int SILENT_LINK   = 3;
  localparam int UNTRACKED_LINK = 9;
  localparam int DRIFT_RATE    = 20;        // ps per us
  localparam longint DRIFT_HALF = 100_000_000;
  localparam longint DRIFT_TIME = 320_000_000;

  // Let the card release busy up to a BX later than REACTION after a
  // front-end clears it, since only the assertion is bounded
  localparam int RELEASE       = 12 * UI;

  // Tracking gaps and return-link alignment
  localparam logic [5:0] TRACK_TYPE = 6'h04;
  localparam logic [5:0] TRACK_CRC  = 6'h0C;
  localparam int TRACK_GAP      = 40;
  localparam int TRACK_IGNORED  = 38;
  localparam int INTERVAL_DEFAULT = 31;
  localparam int INTERVAL_CODE  = 0;
  localparam int MISSED_CODE    = 2;
  localparam int CHANGED_CODE   = 1;
  localparam int EDGE_MARGIN    = 12;
  localparam int SWEEP_LIMIT    = 20;
  localparam int PARK_LOW       = 24;
  localparam int PARK_HIGH      = 103;

  // Let the parked tap leave the band by what one sweep can move it
  localparam int BAND_SLACK     = SWEEP_LIMIT - EDGE_MARGIN;

  // Transition zone that the aligner is specified for, in taps of 25 ps,
  // with the 60 ps setup and hold window of the sampler model
  localparam int TAP_PS         = 25;
  localparam int SAMPLER_WINDOW = 60;
  localparam int SPECIFIED_ZONE = 12;

  // Jitter on each transition, drawn up to twice this many ps. Above 120 ps
  // the zone is wider than specified, and the runs then check only what the
  // aligner promises for such zones, allowing a scan where it would cross.
  int jitter = 400;
  bit wide_zone;

  // Clocks and reset
  logic tx_eclk = 1'b0;
  logic tx_clk  = 1'b0;
  logic tx_rst  = 1'b0;

  // Raise the tx reset just after time 0
  // The reset copies in the link block are set by an edge of tx_rst, so a
  // reset that starts high would leave them clear until the first clock.
  initial #1 tx_rst = 1'b1;

  initial begin
    forever begin
      #(UI);
      tx_eclk = 1'b1;
      tx_clk  = ~tx_clk;
      #(UI);
      tx_eclk = 1'b0;
    end
  end

  // Device under test
  logic        tx_bx_strobe = 1'b0;
  logic [15:0] tx_code = '0;
  logic        tx_bc0 = 1'b0;
  logic [11:0] tx_bunch = '0;
  logic [31:0] tx_orbit = 32'd1000;
  logic        tx_hbf_start = 1'b0;
  logic        tx_stf_start = 1'b0;
  logic [7:0]  tx_hbf_length = 8'd1;
  logic [15:0] tx_stf_count = 16'd256;
  logic        gearbox_offset = 1'b0;
  logic        links_run = 1'b1;

  logic [15:0] link_tx;
  logic [15:0] link_rx = '0;
  logic        upstream_tx;
  logic        card_busy;
  logic        accepted;
  logic [4:0]  accepted_index;
  logic        rejected;
  logic [15:0] link_sync;
  logic [15:0] link_scanning;

  logic        reg_valid = 1'b0;
  logic        reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ready;
  logic [31:0] reg_rdata;
  logic        reg_error;

  logic        sc_req_valid = 1'b0;
  logic [15:0] sc_req_space;
  logic [3:0]  sc_req_link = '0;
  logic [7:0]  sc_req_op = '0;
  logic [15:0] sc_req_addr = '0;
  logic [31:0] sc_req_data = '0;
  logic [7:0]  sc_req_seq = '0;

  logic        sc_rep_valid;
  logic        sc_rep_ready = 1'b1;
  logic [3:0]  sc_rep_link;
  logic [7:0]  sc_rep_seq;
  logic [3:0]  sc_rep_status;
  logic [31:0] sc_rep_data;

  logic        rec_valid;
  logic        rec_ready = 1'b1;
  logic [3:0]  rec_link;
  logic [1:0]  rec_type;
  logic [35:0] rec_data;

  // Take the card's framer queues of 16 requests
  ttc_links #(
    .QUEUE_DEPTH (16)
  ) dut (
    .tx_clk           (tx_clk),
    .tx_sclk_right    (tx_clk),
    .tx_eclk_left     (tx_eclk),
    .tx_eclk_right    (tx_eclk),
    .tx_rst           (tx_rst),
    .io_reset         (1'b0),
    .link_tx          (link_tx),
    .link_rx          (link_rx),
    .upstream_tx      (upstream_tx),
    .tx_bx_strobe     (tx_bx_strobe),
    .tx_code          (tx_code),
    .tx_bc0           (tx_bc0),
    .tx_bunch         (tx_bunch),
    .tx_bunch_jump    (1'b0),
    .tx_orbit         (tx_orbit),
    .tx_hbf_start     (tx_hbf_start),
    .tx_stf_start     (tx_stf_start),
    .tx_hbf_length    (tx_hbf_length),
    .tx_stf_count     (tx_stf_count),
    .gearbox_offset   (gearbox_offset),
    .links_run        (links_run),
    .busy_holdover    (1'b0),
    .busy_calibration (1'b0),
    .busy_downlink    (1'b0),
    .card_busy        (card_busy),
    .accepted         (accepted),
    .accepted_index   (accepted_index),
    .rejected         (rejected),
    .link_sync        (link_sync),
    .link_scanning    (link_scanning),
    .reg_valid        (reg_valid),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ready        (reg_ready),
    .reg_rdata        (reg_rdata),
    .reg_error        (reg_error),
    .sc_req_valid     (sc_req_valid),
    .sc_req_space     (sc_req_space),
    .sc_req_link      (sc_req_link),
    .sc_req_op        (sc_req_op),
    .sc_req_addr      (sc_req_addr),
    .sc_req_data      (sc_req_data),
    .sc_req_seq       (sc_req_seq),
    .sc_rep_valid     (sc_rep_valid),
    .sc_rep_ready     (sc_rep_ready),
    .sc_rep_link      (sc_rep_link),
    .sc_rep_seq       (sc_rep_seq),
    .sc_rep_status    (sc_rep_status),
    .sc_rep_data      (sc_rep_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_link         (rec_link),
    .rec_type         (rec_type),
    .rec_data         (rec_data)
  );

  // Failure bookkeeping
  int errors = 0;
  int checks = 0;

  function automatic void fail(input string message);
    errors++;
    if (errors <= 1000) $display("%0t ERROR %s", $time, message);
  endfunction

  function automatic void check(input bit condition, input string message);
    checks++;
    if (!condition) fail(message);
  endfunction

  // Frames between TRACKs for a tracking interval code
  function automatic int interval_frames(input int code);
    return 128 * (code + 1);
  endfunction

  // Reference code, written bit by bit
  function automatic logic [3:0] check_bits(input logic [7:0] s);
    logic [3:0] columns [8];
    logic [3:0] result;
    columns = '{4'h3, 4'hB, 4'hC, 4'h5, 4'hA, 4'hD, 4'h7, 4'hE};
    result = 4'h0;
    for (int i = 0; i < 8; i++) if (s[i]) result ^= columns[i];
    return result;
  endfunction

  function automatic logic [7:0] crc8_bits(input logic [7:0] crc, input logic data, input int unused);
    logic feedback;
    feedback = crc[7] ^ data;
    crc = crc << 1;
    if (feedback) crc ^= 8'h07;
    return crc + 8'(unused * 0);
  endfunction

  function automatic logic [5:0] crc6_bits(input logic [5:0] crc, input logic data);
    logic feedback;
    feedback = crc[5] ^ data;
    crc = crc << 1;
    if (feedback) crc ^= 6'h03;
    return crc;
  endfunction

  // Driver state shared with the checkers
  int          bx_count = 0;
  longint      strobe_bx [longint];
  logic        bx_bc0   [int];
  logic [15:0] bx_code  [int];
  logic [4:0]  bx_index [int];
  logic [31:0] bx_orbit [int];
  bit          bx_busy  [int];
  longint      bx_time  [int];
  longint      orbit_start [int];
  int          last_strobe_bx = -1;
  bit          traffic = 1'b0;
  int          accepted_total = 0;
  int          rejected_total = 0;

  // Throttle decisions per BX
  int          bx_decisions  [int];
  bit          bx_accepted   [int];
  bit          bx_busy_free  [int];
  bit          bx_busy_held  [int];
  bit          codes_paused = 1'b0;
  longint      throttle_from = 64'h7FFF_FFFF_FFFF;
  int          throttle_checked = 0;
  int          codes_accepted = 0;
  int          codes_rejected = 0;

  // Front-end busy intervals, in pad time
  longint      busy_on  [16][$];
  longint      busy_off [16][$];
  longint      worst_reaction = 0;

  // Drive the crossing side
  int phase = 0;
  always @(posedge tx_clk) begin
    if (tx_rst) begin
      tx_bx_strobe <= 1'b0;
      phase        <= 0;
    end else begin
      phase <= phase == 2 ? 0 : phase + 1;
      if (phase == 0) begin
        logic [15:0] code;
        logic        bc0;
        if (bx_count > 0) check_throttle(bx_count - 1);
        bc0  = tx_bunch == 12'(ORBIT_LENGTH - 1) || bx_count == 0;
        code = 16'h0000;
        if (bc0) code = 16'h0002;
        else if (traffic && !codes_paused && $urandom_range(0, 3) == 0) code = 16'h0001 << $urandom_range(2, 15);
        tx_bx_strobe <= 1'b1;
        tx_code      <= code;
        tx_bc0       <= bc0;
        if (bc0) begin
          tx_bunch     <= 12'd0;
          tx_orbit     <= bx_count == 0 ? tx_orbit : tx_orbit + 1;
          tx_hbf_start <= 1'b1;
          tx_stf_start <= ((bx_count == 0 ? tx_orbit : tx_orbit + 1) % 4) == 0;
          orbit_start[bx_count == 0 ? tx_orbit : tx_orbit + 1] = $time;
        end else begin
          tx_bunch <= tx_bunch + 12'd1;
        end
        strobe_bx[$time]  = bx_count;
        bx_bc0[bx_count]  = bc0;
        bx_code[bx_count] = code;
        bx_index[bx_count] = 5'd0;
        bx_time[bx_count] = $time;
        bx_orbit[bx_count] = bc0 ? (bx_count == 0 ? tx_orbit : tx_orbit + 1) : tx_orbit;
        last_strobe_bx = bx_count;
        bx_count++;
      end else begin
        tx_bx_strobe <= 1'b0;
      end
    end
  end

  // Record the throttle decision of each BX and check the busy bound
  always @(posedge tx_clk) begin
    if (!tx_rst && (accepted || rejected)) begin
      int bx;
      bx = last_strobe_bx;
      bx_decisions[bx] = bx_decisions.exists(bx) ? bx_decisions[bx] + 1 : 1;
      bx_accepted[bx]  = accepted;
      if (accepted) check(accepted_index == trigger_index(bx_code[bx]),
                          $sformatf("BX %0d code %h accepted with index %0d", bx, bx_code[bx], accepted_index));
      if (bx_code[bx] > 16'h0002) bx_busy[bx] = rejected;
      if (accepted) begin
        accepted_total++;
        bx_index[bx] = accepted_index;
        if (bx_code[bx] > 16'h0002) begin
          for (int n = 0; n < 16; n++) begin
            for (int i = 0; i < busy_on[n].size(); i++) begin
              longint off;
              off = i < busy_off[n].size() ? busy_off[n][i] : 64'h7FFF_FFFF_FFFF;
              if (bx_time[bx] >= busy_on[n][i] + REACTION && bx_time[bx] < off) begin
                fail($sformatf("code accepted at BX %0d %0d ps after link %0d went busy", bx,
                               bx_time[bx] - busy_on[n][i], n));
              end
              if (bx_time[bx] >= busy_on[n][i] && bx_time[bx] < off
                  && bx_time[bx] - busy_on[n][i] > worst_reaction) begin
                worst_reaction = bx_time[bx] - busy_on[n][i];
              end
            end
          end
        end
      end else begin
        rejected_total++;
      end
    end
  end

  // Sample card_busy on the cycles around each strobe that the throttle sees
  logic [2:0] busy_history = 3'b111;
  bit         strobe_seen  = 1'b0;
  always @(posedge tx_clk) begin
    busy_history = {busy_history[1:0], card_busy};
    if (!tx_rst && strobe_seen) begin
      bx_busy_free[last_strobe_bx] = busy_history == 3'b000;
      bx_busy_held[last_strobe_bx] = busy_history == 3'b111;
    end
    strobe_seen = !tx_rst && tx_bx_strobe;
  end

  // Judge the throttle on one BX
  // Every code is accepted or rejected once, ORBIT and HB always accepted,
  // another code accepted when the card is not busy and rejected when it is.
  // A BX without a code gives neither.
  task automatic check_throttle(input int bx);
    int decisions;
    logic [15:0] code;
    if (!bx_time.exists(bx) || bx_time[bx] < throttle_from) return;
    code = bx_code[bx];
    decisions = bx_decisions.exists(bx) ? bx_decisions[bx] : 0;
    throttle_checked++;
    if (code == 16'h0000) begin
      check(decisions == 0, $sformatf("BX %0d without a code was decided by the throttle", bx));
      return;
    end
    check(decisions == 1, $sformatf("BX %0d code %h decided %0d times", bx, code, decisions));
    if (decisions == 0) return;
    if (bx_accepted[bx]) codes_accepted++;
    else                 codes_rejected++;
    if (code[0] || code[1]) begin
      check(bx_accepted[bx], $sformatf("BX %0d ORBIT or HB rejected", bx));
    end else if (bx_busy_free.exists(bx) && bx_busy_free[bx]) begin
      check(bx_accepted[bx], $sformatf("BX %0d code %h rejected while the card was not busy", bx, code));
    end else if (bx_busy_held.exists(bx) && bx_busy_held[bx]) begin
      check(!bx_accepted[bx], $sformatf("BX %0d code %h accepted while the card was busy", bx, code));
    end
  endtask

  // Front-end and upstream receivers
  logic [11:0] rx_bits      [17];
  longint      rx_bit_time  [17][12];
  int          rx_bit_count [17];
  int          rx_good      [17][12];
  int          rx_offset    [17];
  bit          rx_locked    [17];
  bit          rx_primed    [17];
  logic [6:0]  rx_history   [17];
  int          frames_checked [17];
  int          frames_lined_up [17];

  // Downlink message parsing per link
  int          fe_bx        [16];
  bit          fe_bx_known  [16];
  logic [7:0]  fe_byte      [16];
  int          fe_symbols   [16];
  logic [7:0]  fe_message   [16][$];
  bit          fe_ready     [16];
  int          timing_seen  [16];
  int          requests_seen [16];

  // Expected requests and replies per link
  logic [63:0] request_queue [16][$];
  logic [47:0] reply_queue   [16][$];
  int          reply_tag     [16][$];
  logic [31:0] ack_queue     [16][$];
  int          ack_message   [16][int];
  longint      ack_queued    [16][$];
  longint      ack_loss_from = 64'h7FFF_FFFF_FFFF;
  int          replies_seen = 0;
  int          acks_recorded = 0;
  int          buffers_recorded = 0;
  int          groups_recorded = 0;
  int          groups_merged = 0;
  int          groups_peaked = 0;
  int          largest_group = 0;

  // Return symbols waiting to go out per link
  logic [5:0]  return_symbols [16][$];
  bit          return_ack     [16];
  bit          return_busy    [16];
  logic [31:0] acks_sent      [16][$];

  // Every return message, with the times of its first and last frame
  int          return_tags    [16][$];
  int          message_count = 0;
  int          message_link   [int];
  logic [5:0]  message_kind   [int];
  logic [35:0] message_key    [int];
  longint      message_first  [int];
  longint      message_last   [int];
  int          message_remaining [int];
  bit          message_delivered [int];
  int          message_watched [$];
  int          watch_queue    [16][$];

  // Drift run state
  bit          drift_mode = 1'b0;
  bit          keep_reports = 1'b0;
  longint      drift_mode_start = 0;
  int          drift_sign     [16];
  real         drift_position [16];
  int          drift_applied  [16];
  real         drift_travel   [16];
  logic [15:0] report_ack_mask  [int];

  // Upstream parsing
  logic [5:0]  up_message [$];
  bit          up_ready = 1'b0;
  int          reports_seen = 0;
  int          reports_checked = 0;
  int          busy_bits_checked = 0;

  function automatic logic [7:0] crc8_bytes(input logic [7:0] bytes [$]);
    logic [7:0] crc;
    crc = 8'h00;
    foreach (bytes[i]) for (int b = 7; b >= 0; b--) crc = crc8_bits(crc, bytes[i][b], 0);
    return crc;
  endfunction

  function automatic logic [5:0] crc6_step(input logic [5:0] crc, input logic [5:0] symbol);
    for (int b = 5; b >= 0; b--) crc = crc6_bits(crc, symbol[b]);
    return crc;
  endfunction

  function automatic logic [5:0] crc6_symbols(input logic [5:0] symbols [$]);
    logic [5:0] crc;
    crc = 6'h00;
    foreach (symbols[i]) for (int b = 5; b >= 0; b--) crc = crc6_bits(crc, symbols[i][b]);
    return crc;
  endfunction

  // Queue a return message with its CRC and an idle symbol
  function automatic void send_return(input int n, input logic [5:0] kind, input logic [71:0] body,
                                      input int symbols);
    logic [5:0] message [$];
    message.push_back(kind);
    for (int i = symbols - 1; i >= 0; i--) message.push_back(body[6 * i +: 6]);
    message.push_back(crc6_symbols(message));
    foreach (message[i]) begin
      return_symbols[n].push_back(message[i]);
      return_tags[n].push_back(message_count);
    end
    return_symbols[n].push_back(6'd0);
    return_tags[n].push_back(-1);
    message_link[message_count]  = n;
    message_kind[message_count]  = kind;
    message_key[message_count]   = kind == 6'h01 ? 36'(body[35:4]) : 36'(body[11:0]);
    message_first[message_count] = -1;
    message_last[message_count]  = -1;
    message_remaining[message_count] = message.size();
    if (kind == 6'h01 || kind == 6'h02) watch_queue[n].push_back(message_count);
    if (drift_mode && (kind == 6'h01 || kind == 6'h02)) message_watched.push_back(message_count);
    message_count++;
  endfunction

  task automatic front_end_message(input int n);
    logic [7:0] kind;
    kind = fe_message[n][0];

    // Before the first TIMING message the parser may start inside a message
    if (crc8_bytes(fe_message[n][0:8]) != fe_message[n][9] || (kind != 8'h01 && kind != 8'h02)) begin
      if (timing_seen[n] != 0) fail($sformatf("link %0d message type %0d is bad", n, kind));
      return;
    end
    if (kind == 8'h01) begin
      logic [31:0] orbit;
      orbit = {fe_message[n][1], fe_message[n][2], fe_message[n][3], fe_message[n][4]};
      timing_seen[n]++;
      check(fe_message[n][5] == 8'd1 && {fe_message[n][6], fe_message[n][7]} == 16'd256,
            $sformatf("link %0d TIMING settings wrong", n));
      check(fe_message[n][8][1:0] == {orbit % 4 == 0, 1'b1},
            $sformatf("link %0d TIMING flags %h for orbit %0d", n, fe_message[n][8], orbit));

      // The tracking interval code of TRACK_INTERVAL, or the one before it
      // for the orbit in which the register changed
      check(int'(fe_message[n][8][7:2]) == card_code
            || (int'(fe_message[n][8][7:2]) == card_code_before
                && $time < card_code_time + longint'(ORBIT_LENGTH + 60) * 12 * UI),
            $sformatf("link %0d TIMING interval code %0d, TRACK_INTERVAL %0d", n, fe_message[n][8][7:2], card_code));
      if (fe_follows[n]) fe_code[n] = int'(fe_message[n][8][7:2]);
      // Acknowledge most heartbeat frames and report a buffer level
      // One front-end stays idle until traffic starts, so that its return
      // link is aligned on the constant idle frame.
      if (n == SILENT_LINK && !traffic) return;
      if ((orbit + n) % 5 != 0) begin
        ack_message[n][orbit] = message_count;
        send_return(n, 6'h01, 72'({orbit, 4'(n)}), 6);
        acks_sent[n].push_back(orbit);
        ack_queue[n].push_back(orbit);
        ack_queued[n].push_back($time);
        return_ack[n] = 1'b1;
      end

      // Link 15 reports the highest level, 25. Every level and flag field
      // follows the orbit, so that a group names its newest message.
      if (drift_mode)   send_return(n, 6'h02, 72'({orbit[7:0], 4'(n)}), 2);
      else if (n == 15) send_return(n, 6'h02, 72'({8'd25, orbit[3:0]}), 2);
      else              send_return(n, 6'h02, 72'({8'(orbit % 25), 4'(orbit / 25)}), 2);
    end else if (kind == 8'h02) begin
      logic [63:0] request;
      request = {fe_message[n][1], fe_message[n][2], fe_message[n][3], fe_message[n][4],
                 fe_message[n][5], fe_message[n][6], fe_message[n][7], fe_message[n][8]};
      requests_seen[n]++;
      if (request_queue[n].size() == 0) begin
        fail($sformatf("link %0d received an unexpected request", n));
      end else begin
        check(request_queue[n].pop_front() == request, $sformatf("link %0d request out of order", n));
      end
      reply_tag[n].push_back(message_count);
      send_return(n, 6'h03, 72'({request[63:56], 4'(n), 4'h0, ~request[31:0]}), 8);
      reply_queue[n].push_back({request[63:56], 4'(n), 4'h0, ~request[31:0]});
    end
  endtask

  // Check one decoded downlink frame
  task automatic front_end_frame(input int n, input logic [7:0] payload, input longint start);
    logic [1:0] symbol;
    frames_checked[n]++;
    if (!strobe_bx.exists(start - LATENCY - (gearbox_offset ? 2 * UI : 0))) begin
      if (traffic) fail($sformatf("link %0d frame at %0t lines up with no strobe", n, start));
    end else begin
      int bx;
      bx = int'(strobe_bx[start - LATENCY - (gearbox_offset ? 2 * UI : 0)]);
      frames_lined_up[n]++;
      check(payload[7] == bx_bc0[bx], $sformatf("link %0d BC0 wrong at BX %0d", n, bx));
      check(payload[6:2] == bx_index[bx], $sformatf("link %0d index %0d, expected %0d at BX %0d",
                                                    n, payload[6:2], bx_index[bx], bx));
      if (bx_code[bx] == 16'h0002 && bx_time[bx] >= throttle_from)
        check(payload[6:2] == 5'd2, $sformatf("link %0d HB at BX %0d sent with index %0d", n, bx, payload[6:2]));
    end

    // Count BX from BC0 and assemble bytes on multiples of 4
    if (payload[7]) begin
      fe_bx[n] = 0;
      fe_bx_known[n] = 1'b1;
    end else if (fe_bx_known[n]) begin
      fe_bx[n]++;
    end
    if (!fe_bx_known[n]) return;
    symbol = payload[1:0];
    if (fe_bx[n] % 4 == 0) fe_symbols[n] = 0;
    fe_byte[n] = {fe_byte[n][5:0], symbol};
    fe_symbols[n]++;
    if (fe_symbols[n] != 4) return;

    if (fe_message[n].size() == 0) begin
      if (fe_byte[n] == 8'h00) begin
        fe_ready[n] = 1'b1;
      end else if (fe_ready[n]) begin
        if (fe_byte[n] == 8'h01) check(fe_bx[n] == 3, $sformatf("link %0d TIMING not at BX 0", n));
        fe_message[n].push_back(fe_byte[n]);
      end
    end else begin
      fe_message[n].push_back(fe_byte[n]);
      if (fe_message[n].size() == 10) begin
        front_end_message(n);
        fe_message[n].delete();
        fe_ready[n] = 1'b0;
      end
    end
  endtask

  // Whether a front-end was busy through part of a span, surely or maybe.
  // A REPORT span is the card's heartbeat frame, whose ends may lie up to a
  // BX from the strobes, so those checks pass a margin of one BX.
  task automatic front_end_busy(input int n, input longint first, input longint last, input longint margin,
                                output bit surely, output bit maybe);
    surely = 1'b0;
    maybe  = 1'b0;
    for (int i = 0; i < busy_on[n].size(); i++) begin
      longint off;
      off = i < busy_off[n].size() ? busy_off[n][i] : 64'h7FFF_FFFF_FFFF;
      if (busy_on[n][i] + REACTION + margin < last && off > first + REACTION + margin) surely = 1'b1;
      if (busy_on[n][i] < last + margin && off + REACTION + margin > first) maybe = 1'b1;
    end
  endtask

  // Check one upstream frame
  task automatic upstream_frame(input logic [7:0] payload, input longint start);
    logic [5:0] symbol;
    if (strobe_bx.exists(start - LATENCY - (gearbox_offset ? 2 * UI : 0))) begin
      int bx;
      bx = int'(strobe_bx[start - LATENCY - (gearbox_offset ? 2 * UI : 0)]);
      check(payload[6] == bx_bc0[bx], "upstream BC0 wrong");
      if (bx_busy.exists(bx)) check(payload[7] == bx_busy[bx], $sformatf("upstream busy differs from the throttle at BX %0d", bx));
    end
    symbol = payload[5:0];
    if (up_message.size() == 0) begin
      if (symbol == 6'd0) up_ready = 1'b1;
      else if (up_ready) up_message.push_back(symbol);
    end else begin
      up_message.push_back(symbol);
      if (up_message.size() == 14) begin
        logic [71:0] body;
        logic [31:0] orbit;
        logic [15:0] ack_mask;
        logic [15:0] busy_mask;
        logic [7:0]  level;
        reports_seen++;
        check(up_message[0] == 6'h10, "upstream message is not a REPORT");
        check(crc6_symbols(up_message[0:12]) == up_message[13], "REPORT has a bad CRC-6");
        for (int i = 1; i <= 12; i++) body = {body[65:0], up_message[i]};
        {orbit, ack_mask, busy_mask, level} = body;
        if (keep_reports && orbit_start.exists(orbit) && orbit_start[orbit] > drift_mode_start) begin
          report_ack_mask[orbit] = ack_mask;

          // Hold the busy mask to the front-end busy alone, since no frame
          // may be lost to tracking. A scanned link is busy as well.
          if (orbit_start.exists(orbit + 1)) begin
            for (int n = 0; n < 16; n++) begin
              bit surely;
              bit maybe;
              front_end_busy(n, orbit_start[orbit], orbit_start[orbit + 1], 12 * UI, surely, maybe);
              if (excuse_scans && blinded(n, orbit_start[orbit] - 12 * UI, orbit_start[orbit + 1] + 12 * UI))
                maybe = 1'b1;
              if (surely) check(busy_mask[n], $sformatf("REPORT %0d busy bit %0d clear while the front-end was busy",
                                                        orbit, n));
              else if (!maybe) check(!busy_mask[n], $sformatf("REPORT %0d busy bit %0d set while the front-end was not busy",
                                                              orbit, n));
              if (surely || !maybe) busy_bits_checked++;
            end
          end
        end
        if (traffic && !keep_reports && orbit_start.exists(orbit) && orbit_start[orbit] > traffic_start
            && orbit_start[orbit] + 64'(4 * 3 * ORBIT_LENGTH * 4 * UI) < drift_start) begin
          reports_checked++;
          for (int n = 0; n < 16; n++) begin
            bit sent;
            sent = 1'b0;
            foreach (acks_sent[n][i]) if (acks_sent[n][i] == orbit) sent = 1'b1;
            if (!(sent && !ack_mask[n] && ack_excused(n, orbit)))
              check(ack_mask[n] == sent, $sformatf("REPORT %0d acknowledge bit %0d is %b", orbit, n, ack_mask[n]));
          end

          // Link 15 sends the highest level, 25, unless it was scanned
          if (!(excuse_scans && orbit_start.exists(orbit + 1)
                && blinded(15, orbit_start[orbit] - 64'(4 * 3 * ORBIT_LENGTH * 4 * UI), orbit_start[orbit + 1])))
            check(level == 8'd25, $sformatf("REPORT %0d worst level %0d", orbit, level));

          // Check the busy mask where the front-end timing decides it
          if (orbit_start.exists(orbit + 1)) begin
            longint first;
            longint last;
            first = orbit_start[orbit];
            last  = orbit_start[orbit + 1];
            for (int n = 0; n < 16; n++) begin
              bit surely;
              bit maybe;
              front_end_busy(n, first, last, 12 * UI, surely, maybe);
              foreach (error_times[n][i]) begin
                if (error_times[n][i] < last && error_times[n][i] + 24 * UI + REACTION > first) maybe = 1'b1;
              end
              if (excuse_scans && blinded(n, first - 12 * UI, last + 12 * UI)) maybe = 1'b1;
              if (surely) check(busy_mask[n], $sformatf("REPORT %0d busy bit %0d clear", orbit, n));
              else if (!maybe) check(!busy_mask[n], $sformatf("REPORT %0d busy bit %0d set", orbit, n));
              if (surely || !maybe) busy_bits_checked++;
            end
          end
        end
        up_message.delete();
        up_ready = 1'b0;
      end
    end
  endtask

  bit     checking      = 1'b1;
  longint traffic_start = 64'h7FFF_FFFF_FFFF;
  longint drift_start   = 64'h7FFF_FFFF_FFFF;
  int     acks_lost     = 0;

  // Sample every output in the middle of its bit
  always @(tx_eclk) begin
    logic [16:0] sample;
    longint      start;
    #(UI / 2);
    sample = {upstream_tx, link_tx};
    start  = $time - UI / 2;
    for (int n = 0; n < 17; n++) begin
      int position;
      rx_bits[n] = {rx_bits[n][10:0], sample[n]};
      position = rx_bit_count[n] % 12;
      for (int k = 0; k < 11; k++) rx_bit_time[n][k] = rx_bit_time[n][k + 1];
      rx_bit_time[n][11] = start;
      rx_bit_count[n]++;

      // Find the frame boundary from the syndrome
      // The idle frame rotated by 2 or 6 bits is also a codeword, so lock
      // only on a position that no other position rivals.
      if (!rx_locked[n]) begin
        int rivals;
        if ((check_bits(rx_bits[n][11:4]) ^ ~rx_bits[n][3:0]) == 4'h0) rx_good[n][position]++;
        else rx_good[n][position] = 0;
        rivals = 0;
        for (int p = 0; p < 12; p++) if (p != position && rx_good[n][p] >= 8) rivals++;
        if (rx_good[n][position] >= 64 && rivals == 0) begin
          rx_locked[n] = 1'b1;
          rx_offset[n] = position;
          $display("%0t output %0d locked", $time, n);
        end
      end else if (position == rx_offset[n] && checking) begin
        logic [7:0] scrambled;
        logic [7:0] payload;
        scrambled = rx_bits[n][11:4];
        if ((check_bits(scrambled) ^ ~rx_bits[n][3:0]) != 4'h0) begin
          fail($sformatf("output %0d frame with a non-zero syndrome", n));
        end
        for (int b = 7; b >= 0; b--) begin
          payload[b] = scrambled[b] ^ rx_history[n][5] ^ rx_history[n][6];
          rx_history[n] = {rx_history[n][5:0], scrambled[b]};
        end

        // The first frame only fills the descrambler
        if (!rx_primed[n])  rx_primed[n] = 1'b1;
        else if (n < 16)    front_end_frame(n, payload, rx_bit_time[n][0]);
        else                upstream_frame(payload, rx_bit_time[n][0]);
      end else begin
        continue;
      end
    end
  end

  // Front-end return transmitters
  bit  injecting = 1'b0;
  int  hold_symbol [16];
  int  singles_injected [16];
  int  doubles_injected [16];
  int  gap_errors_injected [16];
  longint error_times [16][$];
  longint single_times [16][$];
  int  link_phase [16];
  int  link_drift [16];
  bit  drifting = 1'b0;
  longint busy_until [16];

  // Tracking gaps and what each front-end put on its line
  int     fe_code        [16];
  bit     fe_follows     [16];
  int     frames_sent    [16];
  int     track_start    [16];
  bit     track_first    [16];
  int     track_step     [16];
  bit     gap_busy       [16];
  bit     line_busy      [16];
  bit     channel_free   [16];
  int     tracks_sent    [16];
  int     gaps_sent      [16];
  longint last_track_time [16];
  longint last_recognised_time [16];
  int     frames_counted [16];
  int     busy_counted   [16];
  int     strobes_sent   [16];
  int     messages_held = 0;
  int     starts_after_gap = 0;

  // The card's TRACK_INTERVAL, with the value before the last change
  int     card_code = INTERVAL_DEFAULT;
  int     card_code_before = INTERVAL_DEFAULT;
  longint card_code_time = 0;

  // The card's view of each TRACK, from its rule: the CRC frames of the last
  // recognised and the last dropped TRACK, in frames sent, forgotten while
  // the link is out of SYNC. A recognised TRACK's gap is ignored and swept.
  int     card_mark      [16];
  int     card_dropped   [16];
  bit     recognised     [16];

  // TRACK messages sent off the schedule, which the card drops
  bit     early_track    [16];
  int     early_step     [16];
  int     early_sent     [16];

  // Whether the message at the head of a queue and its idle symbol fit into
  // the frames left before the next TRACK
  function automatic bit message_fits(input int n, input int room);
    int tag;
    int length;
    tag = return_tags[n][0];
    if (tag < 0) return 1'b1;
    length = 0;
    foreach (return_tags[n][i]) begin
      if (return_tags[n][i] != tag) break;
      length++;
    end
    return length + 1 <= room;
  endfunction

  // Judge a TRACK as the card will at its CRC frame
  function automatic bit card_takes(input int n, input int crc_frame);
    int  interval;
    int  since;
    bit  taken;
    interval = interval_frames(card_code);
    if (!link_sync[n]) return 1'b0;
    if (card_mark[n] >= 0 && crc_frame - card_mark[n] <= 2 * interval) since = crc_frame - card_mark[n];
    else if (card_dropped[n] >= 0) since = crc_frame - card_dropped[n];
    else since = -1;
    taken = since == interval || since == 2 * interval;
    if (taken) card_mark[n] = crc_frame;
    else       card_dropped[n] = crc_frame;
    return taken;
  endfunction

  for (genvar g = 0; g < 16; g++) begin : front_end
    initial begin
      logic [6:0]  state;
      logic [7:0]  payload;
      logic [7:0]  scrambled;
      logic [11:0] frame;
      logic [5:0]  symbol;
      longint      frame_start;
      bit          corrupt;
      bit          idle;
      bit          between;
      bit          busy;
      bit          strobe;
      bit          ignored;
      bit          preamble;
      bit          early;
      int          interval;
      int          to_due;
      int          gap_frame;
      int          flip;
      int          slip;
      int          message_left;
      int          gap_left;
      int          last_track;
      int          last_code;
      int          due_at;
      bit          ready;
      bit          tracking;
      bit          frozen_busy;
      bit          gap_ended;
      bit          after_gap;
      logic [5:0]  crc;
      state = '0;
      message_left = 0;
      gap_left     = 0;
      last_track   = -1;
      last_code    = INTERVAL_DEFAULT;
      due_at       = TRACK_GAP;
      ready        = 1'b1;
      tracking     = 1'b0;
      frozen_busy  = 1'b0;
      after_gap    = 1'b0;
      crc          = '0;
      #1;
      #(link_phase[g]);
      forever begin
        frame_start = $time;
        interval = interval_frames(fe_code[g]);

        // Toggle busy now and then once traffic runs
        if (traffic && !drifting && $urandom_range(0, 2999) == 0) begin
          if (!return_busy[g]) begin
            return_busy[g] = 1'b1;
            busy_until[g] = frame_start + longint'($urandom_range(40, 200)) * 12 * UI;
          end
        end
        if (return_busy[g] && frame_start >= busy_until[g]) return_busy[g] = 1'b0;

        // The card forgets its marks while the link is out of SYNC
        if (!link_sync[g]) begin
          card_mark[g]    = -1;
          card_dropped[g] = -1;
        end

        // Start a TRACK once due, where a message could start. A message
        // starts only where it and its idle symbol end before the next TRACK
        // is due, and no error is put in the frames before one, so every
        // TRACK leaves on time while the code stays the same.
        preamble = frames_sent[g] < TRACK_GAP;
        to_due = track_first[g] ? 0 : interval - (frames_sent[g] - track_start[g]);
        if (track_step[g] == 0 && early_step[g] == 0 && !preamble && to_due <= 0 && channel_free[g]) begin
          check(hold_symbol[g] == 0, $sformatf("front-end %0d TRACK due in the idle frames after an error", g));
          track_step[g]  = 1;
          track_start[g] = frames_sent[g];
          track_first[g] = 1'b0;
          last_track_time[g] = frame_start;
          tracks_sent[g]++;
        end
        gap_frame = track_step[g] > 2 ? track_step[g] - 2 : 0;
        ignored   = recognised[g] && gap_frame >= 1 && gap_frame <= TRACK_IGNORED;

        // Put a TRACK between messages well inside the interval after the
        // last one, as a parser misframed after a dropped frame would see it
        if (track_step[g] == 0 && early_step[g] == 0 && early_track[g] && channel_free[g] && hold_symbol[g] == 0
            && frames_sent[g] - track_start[g] >= TRACK_GAP + 8
            && frames_sent[g] - track_start[g] <= interval - 16) begin
          early_step[g] = 1;
        end
        early = early_step[g] != 0;

        // Pick the symbol. The two frames after an uncorrectable one carry
        // idle symbols, since the first is suspect and the receiver then
        // waits for an idle symbol. A front-end sends only idle symbols with
        // busy set for TRACK_GAP frames after its reset.
        idle = 1'b0;
        between = 1'b0;
        if (track_step[g] == 1 || early_step[g] == 1) begin
          symbol = TRACK_TYPE;
        end else if (track_step[g] == 2 || early_step[g] == 2) begin
          symbol = TRACK_CRC;
          if (early) begin
            if (link_sync[g]) card_dropped[g] = frames_sent[g];
          end else begin
            recognised[g] = card_takes(g, frames_sent[g]);
            if (recognised[g]) begin
              gaps_sent[g]++;
              last_recognised_time[g] = frame_start;
            end
          end
        end else if (early_step[g] == 3) begin
          symbol  = 6'd0;
          between = 1'b1;
          early_track[g] = 1'b0;
          early_sent[g]++;
        end else if (preamble || gap_frame != 0 || hold_symbol[g] != 0 || return_symbols[g].size() == 0) begin
          symbol  = 6'd0;
          idle    = 1'b1;
          between = 1'b1;
        end else if (channel_free[g] && !message_fits(g, to_due)) begin
          symbol  = 6'd0;
          idle    = 1'b1;
          between = 1'b1;
          messages_held++;
        end else begin
          int tag;
          tag = return_tags[g].pop_front();
          symbol = return_symbols[g].pop_front();
          between = tag < 0;
          if (tag >= 0) begin
            if (message_first[tag] < 0) message_first[tag] = frame_start;
            message_last[tag] = frame_start;
            message_remaining[tag]--;
          end
        end

        // Freeze busy at the CRC frame and hold the strobe back through the gap
        if (track_step[g] == 2) gap_busy[g] = return_busy[g];
        busy   = preamble || (gap_frame != 0 ? gap_busy[g] : return_busy[g]);
        strobe = gap_frame == 0 && !preamble && return_ack[g];
        if (gap_frame == 0 && !preamble) return_ack[g] = 1'b0;
        if (busy && !line_busy[g]) busy_on[g].push_back(frame_start);
        if (!busy && line_busy[g]) busy_off[g].push_back(frame_start);
        line_busy[g] = busy;
        channel_free[g] = between;
        if (!ignored) begin
          frames_counted[g]++;
          if (busy) busy_counted[g]++;
        end
        if (strobe) strobes_sent[g]++;
        frames_sent[g]++;
        track_step[g] = track_step[g] == 0 || track_step[g] == TRACK_GAP + 2 ? 0 : track_step[g] + 1;
        early_step[g] = early_step[g] == 0 || early_step[g] == 3 ? 0 : early_step[g] + 1;

        // Parse the line as the card would, to check the schedule above: a
        // TRACK exactly one interval after the last while the code stays,
        // and no message that runs into the frame where a TRACK is due
        gap_ended = 1'b0;
        if (preamble) begin
          check(symbol == 6'd0 && !strobe && busy,
                $sformatf("front-end %0d reset frame with symbol %h, strobe %b, busy %b", g, symbol, strobe, busy));
        end else if (gap_left > 0) begin
          check(symbol == 6'd0 && !strobe && busy == frozen_busy,
                $sformatf("front-end %0d gap frame with symbol %h, strobe %b, busy %b", g, symbol, strobe, busy));
          gap_left--;
          ready     = gap_left == 0;
          gap_ended = gap_left == 0;
        end else if (message_left > 0) begin
          message_left--;
          if (message_left == 0) begin
            check(symbol == crc, $sformatf("front-end %0d message with a bad CRC-6", g));
            if (tracking) gap_left = TRACK_GAP;
            frozen_busy = busy;
          end else begin
            crc = crc6_step(crc, symbol);
          end
        end else if (symbol == 6'd0) begin
          if (ready && frames_sent[g] - 1 >= due_at && fe_code[g] == last_code)
            fail($sformatf("front-end %0d sent an idle symbol while a TRACK was due", g));
          ready = 1'b1;
        end else begin
          check(ready, $sformatf("front-end %0d message %h starts without an idle symbol", g, symbol));
          if (after_gap) starts_after_gap++;
          tracking = symbol == TRACK_TYPE && !early;
          message_left = symbol == 6'h01 ? 7 : symbol == 6'h02 ? 3 : symbol == 6'h03 ? 9 : 1;
          if (tracking) begin
            if (last_track >= 0 && fe_code[g] == last_code)
              check(frames_sent[g] - 1 - last_track == interval,
                    $sformatf("front-end %0d TRACK %0d frames after the last, interval %0d", g,
                              frames_sent[g] - 1 - last_track, interval));
            last_track = frames_sent[g] - 1;
            last_code  = fe_code[g];
            due_at     = last_track + interval;
          end else if (!early) begin
            check(frames_sent[g] - 1 + message_left + 1 < due_at || fe_code[g] != last_code,
                  $sformatf("front-end %0d message %h runs into the TRACK due at frame %0d", g, symbol, due_at));
          end
          check(symbol <= TRACK_TYPE, $sformatf("front-end %0d message of unknown type %h", g, symbol));
          crc   = crc6_step(6'd0, symbol);
          ready = 1'b0;
        end

        after_gap = gap_ended;

        payload = {busy, strobe, symbol};
        for (int b = 7; b >= 0; b--) begin
          scrambled[b] = payload[b] ^ state[5] ^ state[6];
          state = {state[5:0], scrambled[b]};
        end
        frame = {scrambled, ~check_bits(scrambled)};

        // Flip one bit now and then, and more rarely S[0] and S[3], whose
        // columns add up to the unused syndrome 0x6. An error in an ignored
        // gap frame must leave every counter and the busy alone, except that
        // a double error in the last ignored frame would make the first
        // received frame suspect, so none is put there, and none goes into
        // the three frames before a TRACK, which must not wait.
        corrupt = 1'b0;
        if (injecting && hold_symbol[g] == 0 && idle) begin
          if ($urandom_range(0, 499) == 0) begin
            flip = $urandom_range(0, 11);
            frame[flip] = !frame[flip];
            if (ignored) begin
              gap_errors_injected[g]++;
            end else begin
              singles_injected[g]++;
              single_times[g].push_back(frame_start);
            end
          end else if ($urandom_range(0, 1999) == 0 && gap_frame != TRACK_IGNORED && (track_step[g] != 0 || to_due > 4)) begin
            frame[7] = !frame[7];
            frame[4] = !frame[4];
            corrupt = 1'b1;
            if (ignored) begin
              gap_errors_injected[g]++;
            end else begin
              doubles_injected[g]++;
              error_times[g].push_back(frame_start);
            end
          end
        end
        hold_symbol[g] = corrupt ? 2 : hold_symbol[g] != 0 ? hold_symbol[g] - 1 : 0;

        // Slip the frame by the drift, which reverses every DRIFT_HALF
        slip = 0;
        if (drift_mode) begin
          int direction;
          direction = ((frame_start - drift_mode_start) / DRIFT_HALF) % 2 == 0 ? drift_sign[g] : -drift_sign[g];
          drift_position[g] += direction * DRIFT_RATE * 12.0 * UI / 1.0e6;
          drift_travel[g]   += DRIFT_RATE * 12.0 * UI / 1.0e6;
          slip = $rtoi(drift_position[g]) - drift_applied[g];
          drift_applied[g] += slip;
        end

        // Move each transition by a random amount to close the eye. Draw
        // from 1 ps up, because Verilator 5.046 hands a change made after a
        // zero delay late to the delay line model, off the bit grid.
        for (int b = 11; b >= 0; b--) begin
          fork
            begin
              automatic logic level = frame[b];
              automatic int   shift = $urandom_range(1, 2 * jitter + 1);
              #(shift) link_rx[g] = level;
            end
          join_none
          #(b == 0 ? UI + slip : UI);
        end
        if (drifting && g == DRIFT_LINK && link_drift[g] < 300 && $urandom_range(0, 9) == 0) begin
          #1;
          link_drift[g]++;
        end
      end
    end
  end

  // Excuse a reply lost while its link was scanned, with zones wider than
  // specified
  bit excuse_scans = 1'b0;
  int replies_excused = 0;
  function automatic bit reply_excused(input int n, input int id);
    if (!excuse_scans || message_first[id] < 0 || !blinded(n, message_first[id], message_last[id]))
      return 1'b0;
    replies_excused++;
    return 1'b1;
  endfunction

  function automatic bit ack_excused(input int n, input logic [31:0] orbit);
    int id;
    if (!excuse_scans || !ack_message[n].exists(int'(orbit))) return 1'b0;
    id = ack_message[n][int'(orbit)];
    return message_first[id] >= 0 && blinded(n, message_first[id], message_last[id]);
  endfunction

  // Mark the oldest watched message that a record names as delivered
  function automatic bit deliver(input logic [3:0] n, input logic [5:0] kind, input logic [35:0] key);
    foreach (watch_queue[n][i]) begin
      int id;
      id = watch_queue[n][i];
      if (message_kind[id] == kind && message_key[id] == key) begin
        message_delivered[id] = 1'b1;
        watch_queue[n].delete(i);
        return 1'b1;
      end
    end
    fail($sformatf("link %0d record type %0d key %h matches no message sent", n, kind, key));
    return 1'b0;
  endfunction

  // Whether a message may have been lost: sent while its link was scanned
  // or out of SYNC with zones wider than specified, at bring-up, or around
  // a reset or a stop with traffic off
  function automatic bit loss_excused(input int id);
    if (message_first[id] < 0 || !blinded(message_link[id], message_first[id], message_last[id])) return 1'b0;
    return excuse_scans || !traffic || message_first[id] < ack_loss_from;
  endfunction

  // Match a group to the oldest BUFFER messages of its link that are sent
  // and not yet delivered. Its newest message is the first from position
  // count on that names the group's last level and flags. A message passed
  // over must be excused as lost. Where some of those may belong to the
  // group, only the bounds of the highest level can be checked.
  function automatic void deliver_group(input logic [3:0] n, input int count, input logic [7:0] highest,
                                        input logic [11:0] newest);
    int         candidates [$];
    int         positions  [$];
    int         last;
    int         forced;
    int         spare;
    logic [7:0] forced_high;
    logic [7:0] any_high;
    logic [7:0] level;

    groups_recorded++;
    buffers_recorded += count;
    if (count > 1) groups_merged++;
    if (highest != newest[11:4]) groups_peaked++;
    if (count > largest_group) largest_group = count;
    check(count >= 1, $sformatf("link %0d group of %0d BUFFER records", n, count));

    // List the candidates, oldest first
    foreach (watch_queue[n][i]) begin
      int id;
      id = watch_queue[n][i];
      if (message_kind[id] == 6'h02 && message_remaining[id] == 0) begin
        candidates.push_back(id);
        positions.push_back(i);
      end
    end

    // Find the newest message of the group
    last = -1;
    for (int j = count - 1; j < candidates.size() && last < 0; j++)
      if (message_key[candidates[j]] == 36'(newest)) last = j;
    if (last < 0) begin
      fail($sformatf("link %0d group of %0d BUFFER records, last level %0d and flags %h, highest %0d, matches no %0d BUFFER messages waiting (%0d sent in full)",
                     n, count, newest[11:4], newest[3:0], highest, count, candidates.size()));
      for (int j = (count < candidates.size() ? count : candidates.size()) - 1; j >= 0; j--)
        watch_queue[n].delete(positions[j]);
      return;
    end

    // Check the messages passed over and the highest level
    forced      = 1;
    forced_high = newest[11:4];
    any_high    = newest[11:4];
    for (int j = 0; j < last; j++) begin
      level = message_key[candidates[j]][11:4];
      if (level > any_high) any_high = level;
      if (!loss_excused(candidates[j])) begin
        forced++;
        if (level > forced_high) forced_high = level;
      end
    end
    check(forced <= count,
          $sformatf("link %0d group of %0d BUFFER records ends at the message sent at %0t, after %0d that had to arrive",
                    n, count, message_first[candidates[last]], forced));
    if (last + 1 == count || forced == count)
      check(highest == (last + 1 == count ? any_high : forced_high),
            $sformatf("link %0d group of %0d BUFFER records with highest level %0d, expected %0d", n, count, highest,
                      last + 1 == count ? any_high : forced_high));
    else
      check(highest >= forced_high && highest <= any_high,
            $sformatf("link %0d group of %0d BUFFER records with highest level %0d, expected %0d to %0d", n, count,
                      highest, forced_high, any_high));

    // Mark the group delivered, taking the newest of the excused messages
    spare = count - forced;
    for (int j = last; j >= 0; j--) begin
      int id;
      id = candidates[j];
      if (j == last || !loss_excused(id)) begin
        message_delivered[id] = 1'b1;
      end else if (spare > 0) begin
        message_delivered[id] = 1'b1;
        spare--;
      end
      watch_queue[n].delete(positions[j]);
    end
  endfunction

  // Check the record and reply outputs
  // A reply must be handed over within REPLY_BOUND of the start of its last
  // frame, whatever records wait, so the record output is held off now and
  // then while one link floods its channel.
  localparam longint REPLY_BOUND = 1_000_000;
  bit     record_stall = 1'b0;
  longint worst_reply = 0;

  always @(posedge tx_clk) begin
    if (!tx_rst) begin
      sc_rep_ready <= $urandom_range(0, 3) != 0;
      rec_ready    <= !record_stall && $urandom_range(0, 3) != 0;
      // Match each reply to its request and report the replies it skipped
      // once, so that one lost reply does not fail every later one
      if (sc_rep_valid && sc_rep_ready) begin
        int position;
        replies_seen++;
        position = -1;
        foreach (reply_queue[sc_rep_link][i])
          if (position < 0 && reply_queue[sc_rep_link][i] == {sc_rep_seq, sc_rep_status, 4'h0, sc_rep_data}) position = i;
        if (position < 0) begin
          fail($sformatf("reply %0d from link %0d matches no request", sc_rep_seq, sc_rep_link));
        end else begin
          int     lost;
          longint latency;
          latency = $time - message_last[reply_tag[sc_rep_link][position]];
          if (latency > worst_reply) worst_reply = latency;
          check(latency <= REPLY_BOUND, $sformatf("reply %0d from link %0d handed over %0d ps after its last frame",
                                                  sc_rep_seq, sc_rep_link, latency));
          lost = 0;
          for (int i = 0; i < position; i++) if (!reply_excused(sc_rep_link, reply_tag[sc_rep_link][i])) lost++;
          check(lost == 0, $sformatf("%0d replies from link %0d lost before reply %0d", lost, sc_rep_link,
                                     sc_rep_seq));
          repeat (position + 1) begin
            void'(reply_queue[sc_rep_link].pop_front());
            void'(reply_tag[sc_rep_link].pop_front());
          end
        end
      end
      if (rec_valid && rec_ready) begin
        if (rec_type == RECORD_ACK) begin
          bit found;
          acks_recorded++;
          found = 1'b0;
          // Skip the acknowledges lost while a link scans, at bring-up or
          // after a reset or a stop with traffic off
          while (ack_queue[rec_link].size() != 0 && !found) begin
            longint      queued;
            logic [31:0] orbit;
            queued = ack_queued[rec_link].pop_front();
            orbit  = ack_queue[rec_link].pop_front();
            if (orbit == rec_data[35:4]) found = 1'b1;
            else begin
              acks_lost++;
              if (traffic && queued >= ack_loss_from && !ack_excused(rec_link, orbit))
                fail($sformatf("ACK for orbit %0d lost on link %0d", orbit, rec_link));
            end
          end
          check(found, $sformatf("unexpected ACK record from link %0d", rec_link));
          check(rec_data[3:0] == 4'(rec_link), "ACK record status wrong");
          void'(deliver(rec_link, 6'h01, 36'(rec_data[35:4])));
        end else if (rec_type == RECORD_BUFFER) begin
          deliver_group(rec_link, int'(rec_data[35:20]), rec_data[19:12], rec_data[11:0]);
        end else begin
          fail("record of unknown type");
        end
      end
    end
  end

  // Check that a link out of SYNC or scanning holds the card busy
  logic [15:0] blind_delayed [2];
  int          blind_checked = 0;
  always @(posedge tx_clk) begin
    logic [15:0] blind;
    blind = ~link_sync | link_scanning;
    if (!tx_rst && (blind & blind_delayed[0] & blind_delayed[1]) != '0) begin
      blind_checked++;
      check(card_busy, $sformatf("card not busy while links %h are out of SYNC or scanning",
                                 blind & blind_delayed[0] & blind_delayed[1]));
    end
    blind_delayed[1] <= blind_delayed[0];
    blind_delayed[0] <= blind;
  end

  // Record when each link was scanned or out of SYNC, and count its scans
  longint      blind_on  [16][$];
  longint      blind_off [16][$];
  int          scan_starts [16];
  logic [15:0] blind_previous    = '0;
  logic [15:0] scanning_previous = '0;
  always @(posedge tx_clk) begin
    logic [15:0] blind;
    blind = ~link_sync | link_scanning;
    if (tx_rst) begin
      for (int n = 0; n < 16; n++) begin
        if (blind_previous[n]) blind_off[n].push_back($time);
        scan_starts[n] = 0;
      end
      blind_previous    = '0;
      scanning_previous = '0;
    end else begin
      for (int n = 0; n < 16; n++) begin
        if (blind[n] && !blind_previous[n]) blind_on[n].push_back($time);
        if (!blind[n] && blind_previous[n]) blind_off[n].push_back($time);
        if (link_scanning[n] && !scanning_previous[n]) begin
          scan_starts[n]++;
          if (traffic) $display("%0t link %0d scanning again", $time, n);
        end
      end
      scanning_previous = link_scanning;
      blind_previous    = blind;
    end
  end

  // Whether link n was scanned or out of SYNC within a frame time span. The
  // margin of four frames covers the receive pipeline and the idle symbol
  // that the parser waits for once the link is back in SYNC.
  function automatic bit blinded(input int n, input longint first, input longint last);
    for (int i = 0; i < blind_on[n].size(); i++) begin
      longint off;
      off = i < blind_off[n].size() ? blind_off[n][i] : 64'h7FFF_FFFF_FFFF;
      if (blind_on[n][i] < last + 48 * UI && off + 48 * UI > first) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check that in the drift the card is busy only for a front-end that
  // reports busy or a link that is scanned or out of SYNC, since no frame
  // may be lost to tracking
  longint      drift_cycles = 0;
  longint      busy_cycles  = 0;
  longint      quiet_cycles = 0;
  longint      quiet_busy_cycles = 0;
  bit          quiet_busy = 1'b0;
  int          quiet_busy_stretches = 0;
  always @(posedge tx_clk) begin
    bit violation;
    violation = 1'b0;
    if (drift_mode && !tx_rst) begin
      drift_cycles++;
      if (card_busy) busy_cycles++;
      if (link_sync == 16'hFFFF && link_scanning == 16'h0000) begin
        bit reported;
        reported = 1'b0;
        for (int n = 0; n < 16; n++) begin
          bit surely;
          bit maybe;
          front_end_busy(n, $time, $time, RELEASE, surely, maybe);
          if (maybe || blinded(n, $time, $time)) reported = 1'b1;
        end
        if (!reported) begin
          quiet_cycles++;
          violation = card_busy;
        end
      end
    end

    // Report the first stretches and count the cycles of all, which the
    // drift run judges at its end
    if (violation) quiet_busy_cycles++;
    if (violation && !quiet_busy) begin
      quiet_busy_stretches++;
      if (quiet_busy_stretches <= 20) $display("%0t card busy while every link is in SYNC and none is busy", $time);
    end
    quiet_busy = violation;
  end

  // Read the state and eye of a link, the eye on both sides of the state so
  // that a sweep between the reads is seen and the pair is read again
  // A sweep changes EYE one field at a time, so read it only between the
  // gaps of the link, where a walk alone can move it.
  // A walk runs outside the gaps and may still move the tap in that window,
  // so EYE is read once more 12 frames later and the whole read repeated in
  // the next window when it moved.
  int eye_rereads = 0;

  task automatic read_eye(input int n, output logic [31:0] state, output int parked, output int zone);
    logic [31:0] eye;
    logic [31:0] again;
    logic        error;
    int          waited;
    for (int window = 0; window < 4; window++) begin
      waited = 0;
      while (waited < 4 * 3 * interval_frames(fe_code[n])
             && !(track_step[n] == 0 && frames_sent[n] - track_start[n] >= TRACK_GAP + 8
                  && frames_sent[n] - track_start[n] <= interval_frames(fe_code[n]) - 24)) begin
        @(posedge tx_clk);
        waited++;
      end
      for (int attempt = 0; attempt < 4; attempt++) begin
        register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(LINK_EYE), '0, eye, error);
        register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(LINK_STATE), '0, state, error);
        register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(LINK_EYE), '0, again, error);
        if (eye == again) break;
      end
      repeat (12 * 3) @(posedge tx_clk);
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(LINK_EYE), '0, again, error);
      if (eye == again) break;
      eye_rereads++;
      repeat (TRACK_GAP * 3) @(posedge tx_clk);
    end
    parked = int'(eye[6:0]);
    zone   = int'(eye[14:8]);
  endtask

  // Check that a link tracks its zone: in SYNC, not scanned, the parked tap
  // EDGE_MARGIN taps from the zone on the side that STATE bit 5 names. After
  // a change of side EYE names the old zone until a sweep finds the new one,
  // so the caller can leave the eye out, and a zone on the other side of the
  // parked tap is taken as that old zone.
  int distances [32];
  int stale_zones = 0;

  function automatic void judge_tracking(input int n, input string what, input logic [31:0] state,
                                         input int parked, input int zone, input bit eye_settled);
    int distance;
    check(state[1:0] == ALIGN_SYNC && !state[3], $sformatf("%s: link %0d STATE %h, not in SYNC", what, n, state));
    check(!state[4], $sformatf("%s: link %0d marked untracked while gaps arrive", what, n));
    distance = state[5] ? zone - parked : parked - zone;
    if (eye_settled && distance < 0) begin
      stale_zones++;
      return;
    end
    if (eye_settled) distances[distance < 0 ? 0 : distance > 31 ? 31 : distance]++;
    if (eye_settled)
      check(distance == EDGE_MARGIN,
            $sformatf("%s: link %0d parked at tap %0d, zone at %0d %s it", what, n, parked, zone,
                      state[5] ? "above" : "below"));
  endfunction

  task automatic check_tracking(input int n, input string what, output logic [31:0] state, output int parked);
    int zone;
    read_eye(n, state, parked, zone);
    judge_tracking(n, what, state, parked, zone, 1'b1);
  endtask

  // Wait until the front-end of link n is in the middle of the ignored
  // frames of a gap that the card recognises. The card then has counted every
  // frame before the gap and counts none for a while, so its counters and the
  // bench's agree exactly.
  task automatic wait_quiet(input int n);
    int waited;
    waited = 0;
    while (!(track_step[n] == 2 + 16 && recognised[n]) && waited < 4 * 3 * interval_frames(fe_code[n])) begin
      @(posedge tx_clk);
      waited++;
    end
    check(track_step[n] == 2 + 16 && recognised[n],
          $sformatf("link %0d sent no tracking gap to read its counters in", n));
  endtask

  // Read a link counter and the bench's own count of the same frames
  task automatic read_count(input int n, input logic [3:0] field, output int card, output int bench);
    logic [31:0] value;
    logic        error;
    register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(field), '0, value, error);
    check(!error, $sformatf("link %0d field %0h read refused", n, field));
    card = int'(value);
    case (field)
      COUNT_FRAME:      bench = frames_counted[n];
      COUNT_BUSY:       bench = busy_counted[n];
      COUNT_ACK_STROBE: bench = strobes_sent[n];
      COUNT_PROBE:      bench = gaps_sent[n];
      default:          bench = 0;
    endcase
  endtask

  // Return links drifting at DRIFT_RATE, reversing every DRIFT_HALF
  // With zones as wide as specified, every ACK, BUFFER and reply sent in the
  // drift must reach the records, every frame but the ignored gap frames
  // must be counted and arrive clean, and each link must sweep once per gap,
  // change side when its tap leaves the band and cross a zone by one bit.
  // With wider zones a link never crosses and may scan again instead, so a
  // message may be lost and a frame go uncounted only while it is scanned,
  // and no frame may be used from inside a zone.
  task automatic drift_run();
    localparam int FIELDS = 8;
    logic [3:0]  fields [FIELDS];
    int          slack  [FIELDS];
    int          card_first  [16][FIELDS];
    int          bench_first [16][FIELDS];
    logic [31:0] value;
    logic        error;
    logic [31:0] state;
    int          parked;
    logic [31:0] last_state [16];
    int          side_changes [16];
    int          offset_changes [16];
    int          scans_first [16];
    int          scans_polled [16];
    int          lowest [16];
    int          highest [16];
    int          polls;
    int          delivered;
    int          excused;
    int          lost;
    int          changes;
    int          crossings;
    int          rescans;
    real         travel;

    // Take the counters at the start, in a gap of each link. The error and
    // drop counts must not move.
    fields = '{COUNT_FRAME, COUNT_BUSY, COUNT_ACK_STROBE, COUNT_PROBE, COUNT_UNCORRECTABLE, COUNT_SUSPECT,
               COUNT_MESSAGE_DROP, COUNT_CORRECTED};
    slack  = '{0, 0, 0, 0, 0, 0, 0, 0};
    for (int n = 0; n < 16; n++) begin
      wait_quiet(n);
      for (int f = 0; f < FIELDS; f++) read_count(n, fields[f], card_first[n][f], bench_first[n][f]);
    end
    for (int n = 0; n < 16; n++) begin
      check_tracking(n, "drift start", last_state[n], parked);
      side_changes[n]   = 0;
      offset_changes[n] = 0;
      scans_first[n]    = scan_starts[n];
      scans_polled[n]   = scan_starts[n];
      lowest[n]  = parked;
      highest[n] = parked;
      drift_sign[n]     = $urandom_range(0, 1) ? 1 : -1;
      drift_position[n] = 0.0;
      drift_applied[n]  = 0;
      drift_travel[n]   = 0.0;
    end

    traffic = 1'b1;
    drift_mode_start = $time;
    drift_mode = 1'b1;
    keep_reports = 1'b1;

    // Send slow-control requests at random, so that replies meet the gaps
    fork
      while (drift_mode) begin
        send_request();
        repeat ($urandom_range(100, 600)) @(posedge tx_clk);
      end
    join_none
    $display("%0t drift of %0d ps/us on every return link, reversing every %0d us, for %0d us, zones %s", $time,
             DRIFT_RATE, DRIFT_HALF / 1_000_000, DRIFT_TIME / 1_000_000,
             wide_zone ? "wider than specified" : "as specified");

    // Poll every link while the eyes drift
    polls = 0;
    while ($time < drift_mode_start + DRIFT_TIME) begin
      repeat (1500) @(posedge tx_clk);
      polls++;
      register_access(1'b0, REG_LINK_SCANNING, '0, value, error);
      if (!wide_zone) check(value == 32'd0, $sformatf("LINK_SCANNING %h in the drift", value));
      for (int n = 0; n < 16; n++) begin
        int zone;
        bit offset_moved;
        read_eye(n, state, parked, zone);
        offset_moved = state[11:8] != last_state[n][11:8];
        if (offset_moved) offset_changes[n]++;
        if (wide_zone) begin
          // Let the offset move only across a scan
          if (offset_moved)
            check(scan_starts[n] != scans_polled[n] || state[1:0] != ALIGN_SYNC || state[3]
                  || last_state[n][1:0] != ALIGN_SYNC || last_state[n][3],
                  $sformatf("link %0d moved from offset %0d to %0d without a scan", n, last_state[n][11:8],
                            state[11:8]));
          scans_polled[n] = scan_starts[n];
        end else begin
          judge_tracking(n, "drift", state, parked, zone, state[5] == last_state[n][5]);
          if (offset_moved) begin
            int step;
            step = (int'(state[11:8]) - int'(last_state[n][11:8]) + 12) % 12;
            check((step == 1 || step == 11) && state[5] != last_state[n][5],
                  $sformatf("link %0d moved from offset %0d to %0d, %s", n, last_state[n][11:8], state[11:8],
                            state[5] != last_state[n][5] ? "changing side" : "on the same side"));
          end
          check(parked >= PARK_LOW - BAND_SLACK && parked <= PARK_HIGH + BAND_SLACK,
                $sformatf("link %0d parked at tap %0d, outside the band", n, parked));
        end
        if (state[5] != last_state[n][5] && state[1:0] == ALIGN_SYNC) begin
          side_changes[n]++;
          $display("%0t link %0d changed side, now parked at tap %0d with the zone %s, offset %0d", $time, n, parked,
                   state[5] ? "above" : "below", state[11:8]);
        end
        if (state[1:0] == ALIGN_SYNC && !state[3]) begin
          if (parked < lowest[n])  lowest[n]  = parked;
          if (parked > highest[n]) highest[n] = parked;
        end
        last_state[n] = state;
      end
      if (polls % 4 == 0) begin
        changes = 0;
        rescans = 0;
        for (int n = 0; n < 16; n++) begin
          changes += side_changes[n];
          rescans += scan_starts[n] - scans_first[n];
        end
        $display("%0t drift: link 0 moved %0d ps, links in SYNC %h, %0d side changes, %0d scans, %0d messages sent",
                 $time, drift_applied[0], link_sync, changes, rescans, message_watched.size());
      end
    end
    drift_mode = 1'b0;

    // Wait for the REPORTs of the last heartbeat frames
    repeat (6 * ORBIT_LENGTH * 3) @(posedge tx_clk);

    // Judge every message sent in the drift
    delivered = 0;
    excused   = 0;
    lost      = 0;
    foreach (message_watched[i]) begin
      int id;
      int n;
      id = message_watched[i];
      n  = message_link[id];
      if (message_delivered.exists(id)) begin
        delivered++;
        if (message_kind[id] == 6'h01 && report_ack_mask.exists(int'(message_key[id])))
          check(report_ack_mask[int'(message_key[id])][n],
                $sformatf("link %0d ACK for orbit %0d recorded but missing from its REPORT", n, message_key[id]));
      end else begin
        if (excuse_scans && message_first[id] >= 0 && blinded(n, message_first[id], message_last[id])) begin
          excused++;
        end else begin
          lost++;
          fail($sformatf("link %0d %s sent from %0t to %0t never reached the records", n,
                         message_kind[id] == 6'h01 ? "ACK" : "BUFFER", message_first[id], message_last[id]));
        end
        if (message_kind[id] == 6'h01 && report_ack_mask.exists(int'(message_key[id])))
          check(!report_ack_mask[int'(message_key[id])][n],
                $sformatf("link %0d ACK for orbit %0d reported but never recorded", n, message_key[id]));
      end
    end

    // Judge the replies that never arrived
    for (int n = 0; n < 16; n++) begin
      foreach (reply_tag[n][i]) void'(reply_excused(n, reply_tag[n][i]));
    end
    check(replies_seen + replies_excused == requests_sent,
          $sformatf("%0d replies and %0d lost to a scan for %0d requests", replies_seen, replies_excused,
                    requests_sent));

    // Compare the counters over the drift with what the front-ends sent. A
    // link scanned in the drift counts no frame while it is scanned, so its
    // frame, busy, strobe and sweep counts may only fall short, and each scan
    // may cut one message.
    for (int n = 0; n < 16; n++) begin
      int card_last;
      int bench_last;
      int card_delta [FIELDS];
      int bench_delta [FIELDS];
      int scans;
      int losses;
      bit scanned;
      scanned = scan_starts[n] != scans_first[n];
      wait_quiet(n);
      for (int f = 0; f < FIELDS; f++) begin
        read_count(n, fields[f], card_last, bench_last);
        card_delta[f]  = card_last - card_first[n][f];
        bench_delta[f] = bench_last - bench_first[n][f];
        if (!scanned || fields[f] == COUNT_CORRECTED || fields[f] == COUNT_UNCORRECTABLE || fields[f] == COUNT_SUSPECT)
          check(card_delta[f] - bench_delta[f] <= slack[f] && bench_delta[f] - card_delta[f] <= slack[f],
                $sformatf("link %0d field %0h grew by %0d in the drift, expected %0d", n, fields[f], card_delta[f],
                          bench_delta[f]));
        else if (fields[f] == COUNT_MESSAGE_DROP)
          check(card_delta[f] <= bench_delta[f] + scan_starts[n] - scans_first[n],
                $sformatf("link %0d dropped %0d messages in the drift with %0d scans", n, card_delta[f],
                          scan_starts[n] - scans_first[n]));
        else
          check(card_delta[f] - bench_delta[f] <= slack[f],
                $sformatf("link %0d field %0h grew by %0d in the drift, more than the %0d sent", n, fields[f],
                          card_delta[f], bench_delta[f]));
      end
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_SCAN), '0, value, error);
      scans = int'(value);
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_SYNC_LOSS), '0, value, error);
      losses = int'(value);
      if (wide_zone)
        check(scans == scan_starts[n] && losses == 0,
              $sformatf("link %0d counted %0d scans for %0d seen and lost SYNC %0d times", n, scans, scan_starts[n],
                        losses));
      else
        check(scans == 1 && losses == 0, $sformatf("link %0d scanned %0d times and lost SYNC %0d times", n, scans,
                                                   losses));
      $display("%0t link %0d: moved %0d ps, parked from tap %0d to %0d, %0d side changes, %0d offset changes, %0d scans, %0d frames, %0d sweeps for %0d gaps, %0d uncorrectable, %0d SYNC losses",
               $time, n, drift_applied[n], lowest[n], highest[n], side_changes[n], offset_changes[n], scans,
               card_delta[0], card_delta[3], bench_delta[3], card_delta[4], losses);
    end

    // Check that the drift made links change side and cross a zone, or with
    // wider zones scan again instead
    travel = 0.0;
    changes = 0;
    crossings = 0;
    rescans = 0;
    for (int n = 0; n < 16; n++) begin
      if (drift_travel[n] > travel) travel = drift_travel[n];
      changes   += side_changes[n];
      crossings += offset_changes[n];
      rescans   += scan_starts[n] - scans_first[n];
    end
    check(travel > real'(UI), $sformatf("return links drifted only %0.0f ps", travel));
    check(DRIFT_TIME > DRIFT_HALF, "the drift never reversed");
    if (wide_zone) begin
      check(rescans > 0, "no link scanned again in the drift");
    end else begin
      check(changes > 0, "no link changed side in the drift");
      check(crossings > 0, "no link crossed a zone in the drift");
    end
    check(message_watched.size() > 16 * 20, $sformatf("only %0d messages sent in the drift", message_watched.size()));
    check(quiet_cycles > drift_cycles / 4, $sformatf("card busy judged on only %0d of %0d cycles", quiet_cycles,
                                                     drift_cycles));
    check(quiet_busy_cycles == 0, $sformatf("card busy on %0d of %0d quiet cycles, in %0d stretches",
                                            quiet_busy_cycles, quiet_cycles, quiet_busy_stretches));
    $display("%0t drift done: %0.0f ps of drift, %0d reversals, %0d side changes, %0d scans, card busy %0d%% of the time, %0d messages, %0d delivered, %0d lost to a scan, %0d lost, %0d replies lost to a scan, %0d busy bits, %0d quiet and %0d blind cycles checked",
             $time, travel, int'(DRIFT_TIME / DRIFT_HALF), changes, rescans,
             drift_cycles == 0 ? 0 : int'(100 * busy_cycles / drift_cycles), message_watched.size(), delivered,
             excused, lost, replies_excused, busy_bits_checked, quiet_cycles, blind_checked);
  endtask

  // Flood one return link with BUFFER messages while requests run on it
  // The front-end keeps one BUFFER message waiting behind the one on its
  // line, with levels that rise and wrap, and the requests go to its link
  // back to back, so that its framer queue fills and its space flag falls.
  // The record output is held off for up to 5 us at a time, so that the
  // groups grow, and every reply must still arrive within REPLY_BOUND.
  localparam int     FLOOD_LINK = 12;
  localparam longint FLOOD_TIME = 300_000_000;
  localparam longint FLOOD_SETTLE = 40_000_000;
  bit flooding = 1'b0;
  int flood_messages = 0;

  task automatic flood_run();
    logic [31:0] value;
    logic        error;
    int          drops_first [16];
    int          first_message;
    int          requests_first;
    int          refused_first;
    int          replies_first;
    int          groups_first;
    int          merged_first;
    int          peaked_first;
    int          lost;
    int          unanswered;
    longint      flood_start;
    longint      settled;

    // Take the drop counts before the flood
    for (int n = 0; n < 16; n++) begin
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_RECORD_DROP), '0, value, error);
      drops_first[n] = int'(value);
    end
    first_message  = message_count;
    requests_first = requests_seen[FLOOD_LINK];
    refused_first  = requests_refused;
    replies_first  = replies_seen;
    groups_first   = groups_recorded;
    merged_first   = groups_merged;
    peaked_first   = groups_peaked;
    flood_start    = $time;
    flooding       = 1'b1;
    $display("%0t link %0d floods its return channel with BUFFER messages for %0d us", $time, FLOOD_LINK,
             FLOOD_TIME / 1_000_000);

    // Run the front-end and the record stalls beside the requests
    fork
      while (flooding) begin
        if (return_symbols[FLOOD_LINK].size() < 5) begin
          send_return(FLOOD_LINK, 6'h02, 72'({8'(flood_messages * 37), 4'(flood_messages / 256)}), 2);
          flood_messages++;
        end
        @(posedge tx_clk);
      end
      while (flooding) begin
        record_stall = 1'b1;
        repeat ($urandom_range(0, 1) ? $urandom_range(1, 40) : $urandom_range(40, 600)) @(posedge tx_clk);
        record_stall = 1'b0;
        repeat ($urandom_range(1, 100)) @(posedge tx_clk);
      end
    join_none
    while ($time < flood_start + FLOOD_TIME) send_request($urandom_range(0, 31) == 0 ? -1 : FLOOD_LINK);
    flooding     = 1'b0;
    record_stall = 1'b0;

    // Let the framer queues empty and the last replies and records arrive
    while ($time < flood_start + FLOOD_TIME + FLOOD_SETTLE) @(posedge tx_clk);

    // Check that every request was answered and no record was lost or dropped
    settled = $time - FLOOD_SETTLE / 4;
    lost = 0;
    unanswered = 0;
    for (int n = 0; n < 16; n++) begin
      check(request_queue[n].size() == 0, $sformatf("link %0d: %0d requests never reached the front-end", n,
                                                    request_queue[n].size()));
      foreach (reply_tag[n][i]) begin
        int id;
        id = reply_tag[n][i];
        if (id >= first_message && !(excuse_scans && message_first[id] >= 0
                                     && blinded(n, message_first[id], message_last[id]))) unanswered++;
      end
      foreach (watch_queue[n][i]) begin
        int id;
        id = watch_queue[n][i];
        if (message_kind[id] == 6'h02 && message_remaining[id] == 0 && message_last[id] < settled && !loss_excused(id)) begin
          lost++;
          fail($sformatf("link %0d BUFFER message sent from %0t to %0t is in no group", n, message_first[id],
                         message_last[id]));
        end
      end
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_RECORD_DROP), '0, value, error);
      check(!error && int'(value) == drops_first[n], $sformatf("link %0d RECORD_DROP_COUNT went from %0d to %0d in the flood",
                                                               n, drops_first[n], value));
    end
    check(unanswered == 0, $sformatf("%0d replies of the flood never arrived", unanswered));
    check(flood_messages > 500 && requests_seen[FLOOD_LINK] - requests_first > 50,
          $sformatf("the flood sent only %0d BUFFER messages and %0d requests", flood_messages,
                    requests_seen[FLOOD_LINK] - requests_first));
    check(requests_refused > refused_first, $sformatf("link %0d never refused a request in the flood", FLOOD_LINK));
    check(groups_merged - merged_first > 50 && groups_peaked - peaked_first > 20,
          $sformatf("only %0d groups of more than one BUFFER record and %0d with the highest level above the last",
                    groups_merged - merged_first, groups_peaked - peaked_first));
    $display("%0t flood done: %0d BUFFER messages, %0d requests on link %0d, %0d refused, %0d replies, worst reply %0d ps after its last frame, %0d groups, %0d of more than one record, %0d peaked, largest %0d, %0d BUFFER messages in no group",
             $time, flood_messages, requests_seen[FLOOD_LINK] - requests_first, FLOOD_LINK,
             requests_refused - refused_first, replies_seen - replies_first, worst_reply,
             groups_recorded - groups_first, groups_merged - merged_first, groups_peaked - peaked_first,
             largest_group, lost);
  endtask

  // Traffic, errors, requests, slow drift on one link, a tx reset and a stop
  task automatic standard_run();
    logic [31:0] value;
    logic        error;
    logic [31:0] state;
    int          parked;
    int          sweeps_first [16];
    int          gaps_first [16];
    int          gap_errors;
    int          singles_seen;
    int          doubles_seen;
    longint      quiet_until;

    // Take the sweep counts before traffic
    for (int n = 0; n < 16; n++) read_count(n, COUNT_PROBE, sweeps_first[n], gaps_first[n]);

    // Run traffic
    traffic = 1'b1;
    injecting = 1'b1;
    traffic_start = $time;
    $display("%0t traffic", $time);
    for (int i = 0; i < 400; i++) begin
      send_request();
      repeat ($urandom_range(20, 120)) @(posedge tx_clk);
    end
    repeat (6 * ORBIT_LENGTH * 3) @(posedge tx_clk);
    injecting = 1'b0;
    repeat (100) @(posedge tx_clk);
    $display("%0t traffic done: %0d accepted, %0d rejected, worst reaction %0d ps, %0d busy bits checked",
             $time, accepted_total, rejected_total, worst_reaction, busy_bits_checked);

    // Compare the throttle counters with no code in flight
    codes_paused = 1'b1;
    while (tx_bunch != 12'd100) @(posedge tx_clk);
    register_access(1'b0, REG_ACCEPTED_COUNT, '0, value, error);
    check(!error && value == 32'(codes_accepted),
          $sformatf("ACCEPTED_COUNT %0d, %0d codes accepted", value, codes_accepted));
    register_access(1'b0, REG_REJECTED_COUNT, '0, value, error);
    check(!error && value == 32'(codes_rejected),
          $sformatf("REJECTED_COUNT %0d, %0d codes rejected", value, codes_rejected));
    codes_paused = 1'b0;
    check(throttle_checked > 5000 && codes_accepted > 100 && codes_rejected > 10,
          $sformatf("throttle judged on %0d BX, %0d codes accepted and %0d rejected", throttle_checked,
                    codes_accepted, codes_rejected));
    $display("%0t throttle: %0d BX judged, %0d codes accepted, %0d rejected, counters compared", $time,
             throttle_checked, codes_accepted, codes_rejected);

    // Leave out the errors put in ignored gap frames, which no counter sees
    gap_errors = 0;
    for (int n = 0; n < 16; n++) begin
      gap_errors += gap_errors_injected[n];
      // An error put in while the link was scanned may go uncounted
      singles_seen = 0;
      doubles_seen = 0;
      foreach (single_times[n][i]) if (!excuse_scans || !blinded(n, single_times[n][i], single_times[n][i])) singles_seen++;
      foreach (error_times[n][i]) if (!excuse_scans || !blinded(n, error_times[n][i], error_times[n][i])) doubles_seen++;
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_CORRECTED), '0, value, error);
      check(value >= 32'(singles_seen) && value <= 32'(singles_injected[n]),
            $sformatf("link %0d corrected %0d, injected %0d, %0d of them outside a scan", n, value, singles_injected[n],
                      singles_seen));
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_UNCORRECTABLE), '0, value, error);
      check(value >= 32'(doubles_seen) && value <= 32'(doubles_injected[n]),
            $sformatf("link %0d uncorrectable %0d, injected %0d, %0d of them outside a scan", n, value,
                      doubles_injected[n], doubles_seen));
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_SUSPECT), '0, value, error);
      check(value >= 32'(doubles_seen) && value <= 32'(doubles_injected[n]),
            $sformatf("link %0d suspect %0d, injected %0d, %0d of them outside a scan", n, value, doubles_injected[n],
                      doubles_seen));
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_SYNC_LOSS), '0, value, error);
      check(value == 0, $sformatf("link %0d lost SYNC %0d times", n, value));
    end
    check(accepted_total > 100 && rejected_total > 10, "too few accepted or rejected codes");
    for (int n = 0; n < 16; n++) foreach (reply_tag[n][i]) void'(reply_excused(n, reply_tag[n][i]));
    check(replies_seen + replies_excused == requests_sent,
          $sformatf("%0d replies and %0d lost to a scan for %0d requests", replies_seen, replies_excused,
                    requests_sent));
    check(reports_checked > 5, $sformatf("only %0d reports checked", reports_checked));
    for (int n = 0; n < 16; n++) begin
      check(frames_lined_up[n] > 1000, $sformatf("link %0d only %0d frames lined up", n, frames_lined_up[n]));
      check(timing_seen[n] > 5, $sformatf("link %0d only %0d TIMING messages", n, timing_seen[n]));
      check(request_queue[n].size() == 0, $sformatf("link %0d requests never arrived", n));
    end
    $display("%0t link counters compared, %0d errors put in ignored gap frames", $time, gap_errors);

    // Send each link's front-end three TRACKs too soon after a real one. The
    // card must drop each one like a message with a bad CRC, make no sweep
    // for it and ignore none of the frames after it.
    begin
      int card_first  [16][5];
      int bench_first [16][5];
      int card_last;
      int bench_last;
      int errors_seen;
      int dropped;
      int expected;
      int early_first [16];
      int scans_first [16];
      for (int n = 0; n < 16; n++) begin
        scans_first[n] = scan_starts[n];
        wait_quiet(n);
        read_count(n, COUNT_MESSAGE_DROP, card_first[n][0], bench_first[n][0]);
        read_count(n, COUNT_PROBE, card_first[n][1], bench_first[n][1]);
        read_count(n, COUNT_FRAME, card_first[n][2], bench_first[n][2]);
        read_count(n, COUNT_CORRECTED, card_first[n][3], bench_first[n][3]);
        read_count(n, COUNT_UNCORRECTABLE, card_first[n][4], bench_first[n][4]);
        early_first[n] = early_sent[n];
      end
      for (int round = 0; round < 3; round++) begin
        bit waiting;
        for (int n = 0; n < 16; n++) early_track[n] = 1'b1;
        do begin
          repeat (50) @(posedge tx_clk);
          waiting = 1'b0;
          for (int n = 0; n < 16; n++) if (early_track[n]) waiting = 1'b1;
        end while (waiting);
      end
      repeat ((interval_frames(INTERVAL_CODE) + TRACK_GAP) * 3) @(posedge tx_clk);
      dropped  = 0;
      expected = 0;
      for (int n = 0; n < 16; n++) begin
        wait_quiet(n);

        // Leave out a link that scanned again, which zones wider than
        // specified allow
        if (scan_starts[n] != scans_first[n]) begin
          $display("%0t link %0d scanned during the early TRACKs, not judged", $time, n);
          continue;
        end
        // A frame corrected or lost at a sampling point near a zone wider
        // than specified can cost a message as well, which the card counts
        expected += early_sent[n] - early_first[n];
        read_count(n, COUNT_CORRECTED, card_last, bench_last);
        errors_seen = card_last - card_first[n][3];
        read_count(n, COUNT_UNCORRECTABLE, card_last, bench_last);
        errors_seen += card_last - card_first[n][4];
        read_count(n, COUNT_MESSAGE_DROP, card_last, bench_last);
        check(card_last - card_first[n][0] >= early_sent[n] - early_first[n]
              && card_last - card_first[n][0] <= early_sent[n] - early_first[n] + errors_seen,
              $sformatf("link %0d dropped %0d messages for %0d early TRACKs and %0d frame errors", n,
                        card_last - card_first[n][0], early_sent[n] - early_first[n], errors_seen));
        if (errors_seen != 0)
          $display("%0t link %0d counted %0d frame errors during the early TRACKs", $time, n, errors_seen);
        dropped += card_last - card_first[n][0] > early_sent[n] - early_first[n]
                   ? early_sent[n] - early_first[n] : card_last - card_first[n][0];
        read_count(n, COUNT_PROBE, card_last, bench_last);
        check(card_last - card_first[n][1] == bench_last - bench_first[n][1],
              $sformatf("link %0d made %0d sweeps for %0d gaps and %0d early TRACKs", n, card_last - card_first[n][1],
                        bench_last - bench_first[n][1], early_sent[n] - early_first[n]));
        read_count(n, COUNT_FRAME, card_last, bench_last);
        check(card_last - card_first[n][2] == bench_last - bench_first[n][2],
              $sformatf("link %0d counted %0d frames around early TRACKs, %0d sent and not ignored", n,
                        card_last - card_first[n][2], bench_last - bench_first[n][2]));
      end
      check(dropped == expected && expected >= 40, $sformatf("%0d early TRACKs dropped, %0d sent", dropped, expected));
      $display("%0t %0d early TRACKs dropped and no sweep made for them", $time, dropped);
    end

    // A front-end that missed the setting keeps another interval. The card
    // drops its TRACKs, makes no sweep for them and marks the link untracked
    // once two intervals have passed since the last recognised TRACK.
    begin
      int interval;
      int probes_before;
      int drops_before;
      int tracks_before;
      int card_count;
      int unused;
      longint waited_until;
      interval = interval_frames(card_code);
      wait_quiet(UNTRACKED_LINK);
      $display("%0t front-end %0d keeps interval code %0d, the card's is %0d", $time, UNTRACKED_LINK, MISSED_CODE,
               card_code);
      fe_follows[UNTRACKED_LINK] = 1'b0;
      fe_code[UNTRACKED_LINK]    = MISSED_CODE;
      read_count(UNTRACKED_LINK, COUNT_PROBE, probes_before, unused);
      read_count(UNTRACKED_LINK, COUNT_MESSAGE_DROP, drops_before, unused);
      tracks_before = tracks_sent[UNTRACKED_LINK];
      quiet_until = last_recognised_time[UNTRACKED_LINK] + longint'(2 * interval - 20) * 12 * UI;
      while ($time < quiet_until) @(posedge tx_clk);
      register_access(1'b0, REG_LINK_BASE + 12'(16 * UNTRACKED_LINK) + 12'(LINK_STATE), '0, state, error);
      check(!state[4], $sformatf("link %0d marked untracked %0d frames after its last recognised TRACK",
                                 UNTRACKED_LINK, 2 * interval - 20));
      quiet_until = last_recognised_time[UNTRACKED_LINK] + longint'(2 * interval + 20) * 12 * UI;
      while ($time < quiet_until) @(posedge tx_clk);
      register_access(1'b0, REG_LINK_BASE + 12'(16 * UNTRACKED_LINK) + 12'(LINK_STATE), '0, state, error);
      check(state[4] && state[1:0] == ALIGN_SYNC,
            $sformatf("link %0d STATE %h %0d frames after its last recognised TRACK, expected SYNC and untracked",
                      UNTRACKED_LINK, state, 2 * interval + 20));

      // Let three TRACKs of the other interval reach the card
      while (tracks_sent[UNTRACKED_LINK] < tracks_before + 3) @(posedge tx_clk);
      while (track_step[UNTRACKED_LINK] != 2 + 24) @(posedge tx_clk);
      read_count(UNTRACKED_LINK, COUNT_PROBE, card_count, unused);
      check(card_count == probes_before, $sformatf("link %0d made %0d sweeps for TRACKs off the schedule",
                                                   UNTRACKED_LINK, card_count - probes_before));
      read_count(UNTRACKED_LINK, COUNT_MESSAGE_DROP, card_count, unused);
      check(card_count - drops_before == tracks_sent[UNTRACKED_LINK] - tracks_before,
            $sformatf("link %0d dropped %0d messages for %0d TRACKs off the schedule", UNTRACKED_LINK,
                      card_count - drops_before, tracks_sent[UNTRACKED_LINK] - tracks_before));

      // Back on the card's interval from the next TIMING message, the second
      // TRACK is recognised and the mark clears
      fe_follows[UNTRACKED_LINK] = 1'b1;
      tracks_before = gaps_sent[UNTRACKED_LINK];
      waited_until = $time + longint'(2 * ORBIT_LENGTH + 4 * interval) * 12 * UI;
      while (gaps_sent[UNTRACKED_LINK] == tracks_before && $time < waited_until) @(posedge tx_clk);
      check(gaps_sent[UNTRACKED_LINK] != tracks_before, $sformatf("link %0d not tracked again", UNTRACKED_LINK));
      repeat ((TRACK_GAP + 8) * 3) @(posedge tx_clk);
      register_access(1'b0, REG_LINK_BASE + 12'(16 * UNTRACKED_LINK) + 12'(LINK_STATE), '0, state, error);
      check(!state[4], $sformatf("link %0d still untracked after a recognised TRACK, STATE %h", UNTRACKED_LINK,
                                 state));
      $display("%0t front-end %0d back on the card's interval", $time, UNTRACKED_LINK);
    end

    // Change the interval in traffic, in a gap of link 0, and back. Every
    // front-end takes the new value, and every link follows the new schedule
    // with one sweep per recognised gap.
    for (int step = 0; step < 2; step++) begin
      int code;
      int old_code;
      int probes [16];
      int gaps [16];
      int card_count;
      int bench_count;
      code = step == 0 ? CHANGED_CODE : INTERVAL_CODE;
      old_code = card_code;
      for (int n = 0; n < 16; n++) begin
        wait_quiet(n);
        read_count(n, COUNT_PROBE, probes[n], gaps[n]);
      end
      wait_quiet(0);
      register_access(1'b1, REG_TRACK_INTERVAL, 32'(code), value, error);
      check(!error, $sformatf("TRACK_INTERVAL write of %0d refused", code));
      $display("%0t TRACK_INTERVAL %0d in a gap of link 0", $time, code);
      repeat ((ORBIT_LENGTH + 4 * interval_frames(code > old_code ? code : old_code)) * 3) @(posedge tx_clk);
      for (int n = 0; n < 16; n++) begin
        check(fe_code[n] == code, $sformatf("front-end %0d on interval code %0d, expected %0d", n, fe_code[n], code));
        wait_quiet(n);
        register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(LINK_STATE), '0, state, error);
        check(state[1:0] == ALIGN_SYNC && !state[4], $sformatf("link %0d STATE %h after the change", n, state));
        read_count(n, COUNT_PROBE, card_count, bench_count);
        check(card_count - probes[n] == bench_count - gaps[n],
              $sformatf("link %0d made %0d sweeps for %0d recognised gaps across the change", n,
                        card_count - probes[n], bench_count - gaps[n]));
      end
    end

    // Follow a drifting eye
    for (int n = 0; n < 16; n++) return_busy[n] = 1'b0;
    drifting = 1'b1;
    drift_start = $time;
    $display("%0t tracking with link %0d drifting", $time, DRIFT_LINK);
    while (link_drift[DRIFT_LINK] < 300) repeat (300) @(posedge tx_clk);
    repeat (20000) @(posedge tx_clk);
    while (link_scanning != 16'h0000) @(posedge tx_clk);

    // Check one sweep per gap sent on every link, and the parked taps. With
    // zones wider than specified the drifting link may scan again where it
    // would cross a zone, and makes no sweep while it is scanned.
    for (int n = 0; n < 16; n++) begin
      int sweeps;
      int gaps;
      read_count(n, COUNT_PROBE, sweeps, gaps);
      sweeps -= sweeps_first[n];
      gaps   -= gaps_first[n];
      if (wide_zone && scan_starts[n] > 1)
        check(sweeps - gaps <= 2, $sformatf("link %0d made %0d sweeps for %0d gaps", n, sweeps, gaps));
      else
        check(sweeps - gaps <= 2 && gaps - sweeps <= 2, $sformatf("link %0d made %0d sweeps for %0d gaps", n, sweeps,
                                                                  gaps));
      check_tracking(n, "after the drift", state, parked);
      if (n == DRIFT_LINK) $display("%0t link %0d parked at tap %0d after its drift, %0d scans", $time, n, parked,
                                    scan_starts[n]);
    end
    register_access(1'b0, REG_LINK_BASE + 12'(16 * DRIFT_LINK) + 12'(COUNT_SYNC_LOSS), '0, value, error);
    check(value == 0, $sformatf("%0d sync losses while tracking", value));
    register_access(1'b0, REG_LINK_BASE + 12'(16 * DRIFT_LINK) + 12'(COUNT_SCAN), '0, value, error);
    if (wide_zone) check(value == 32'(scan_starts[DRIFT_LINK]), $sformatf("%0d scans counted while tracking, %0d seen",
                                                                          value, scan_starts[DRIFT_LINK]));
    else           check(value == 1, $sformatf("%0d scans while tracking", value));

    // Check registers
    register_access(1'b0, REG_LINK_ENABLE, '0, value, error);
    check(value == 32'h0000_FFFF && !error, "LINK_ENABLE default");
    register_access(1'b1, REG_LINK_SYNC, 32'd1, value, error);
    check(error, "write to a read-only register accepted");
    register_access(1'b0, 12'h0FF, '0, value, error);
    check(error, "read of an unknown register accepted");
    register_access(1'b0, REG_LINK_BASE + 12'(COUNT_FRAME), '0, value, error);
    check(value > 1000, $sformatf("frame count %0d", value));

    flood_run();

    // Reset the tx domain in mid-traffic and access a register right after
    $display("%0t tx reset", $time);
    traffic  = 1'b0;
    checking = 1'b0;
    for (int n = 0; n < 16; n++) begin
      fe_bx_known[n] = 1'b0;
      fe_message[n].delete();
      fe_ready[n] = 1'b0;
    end
    @(posedge tx_clk);
    throttle_from = 64'h7FFF_FFFF_FFFF;
    tx_rst <= 1'b1;
    set_card_code(INTERVAL_DEFAULT);
    repeat (5) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_rst <= 1'b0;
    throttle_from = $time;
    register_access(1'b0, REG_LINK_ENABLE, '0, value, error);
    check(value == 32'h0000_FFFF && !error, "register access right after reset");
    register_access(1'b0, REG_TRACK_INTERVAL, '0, value, error);
    check(!error && value == 32'(INTERVAL_DEFAULT), $sformatf("TRACK_INTERVAL %0d after a tx reset", value));
    check(card_busy, "card not busy after reset");
    wait_sync("after reset");

    // Stop the links as for a PLL relock and check that every return link rescans
    $display("%0t links stopped", $time);
    links_run <= 1'b0;
    repeat (200) @(posedge tx_clk);
    links_run <= 1'b1;
    repeat (10) @(posedge tx_clk);
    check(link_scanning == 16'hFFFF, "return links not rescanning after the links ran again");
    wait_sync("after the links ran again");
    register_access(1'b0, REG_LINK_BASE + 12'(COUNT_SCAN), '0, value, error);
    if (wide_zone) check(value >= 2 && value == 32'(scan_starts[0]),
                         $sformatf("link 0 counted %0d scans since reset, %0d seen", value, scan_starts[0]));
    else           check(value == 2, $sformatf("link 0 counted %0d scans since reset", value));

  endtask

  // Register access
  task automatic register_access(input bit write, input logic [11:0] address, input logic [31:0] data,
                                 output logic [31:0] read_data, output logic error);
    @(posedge tx_clk);
    reg_valid <= 1'b1;
    reg_write <= write;
    reg_addr  <= address;
    reg_wdata <= data;
    do @(posedge tx_clk); while (!reg_ready);
    read_data = reg_rdata;
    error     = reg_error;
    reg_valid <= 1'b0;
    if (write && address == REG_TRACK_INTERVAL && !error) set_card_code(int'(data));
  endtask

  function automatic void set_card_code(input int code);
    card_code_before = card_code;
    card_code        = code;
    card_code_time   = $time;
  endfunction

  task automatic wait_sync(input string what);
    int waited;
    waited = 0;
    while (link_sync != 16'hFFFF && waited < 4000) begin
      repeat (100) @(posedge tx_clk);
      waited++;
    end
    check(link_sync == 16'hFFFF, $sformatf("%s: links in SYNC %h", what, link_sync));
    $display("%0t %s: all return links in SYNC", $time, what);
  endtask

  // Register the space flags as the Ethernet unit does, under a copy of the
  // tx reset that is released one cycle after it
  // The flags are taken at the falling edge, because a process woken by a
  // rising edge may run before or after the link block's flops in Verilator.
  // For the same reason the requests and the release of tx_rst change at
  // falling edges.
  logic        request_rst = 1'b1;
  logic [15:0] space_offered = '0;
  logic [15:0] space_seen  = '0;

  always @(negedge tx_clk) space_offered <= sc_req_space;

  always @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) request_rst <= 1'b1;
    else        request_rst <= 1'b0;

  always @(posedge tx_clk or posedge request_rst)
    if (request_rst) space_seen <= '0;
    else             space_seen <= space_offered;

  // Issue a slow-control request, to a random link unless one is given
  // The request is valid across one rising edge, and it moves there when its
  // link's flag, registered at the edge before, is set.
  int requests_sent = 0;
  int requests_refused = 0;
  task automatic send_request(input int link = -1);
    int n;
    bit moved;
    logic [63:0] request;
    n = link < 0 ? $urandom_range(0, 15) : link;
    request = {8'(requests_sent), 8'd2, 16'($urandom), 32'($urandom)};
    @(negedge tx_clk);
    sc_req_valid <= 1'b1;
    sc_req_link  <= 4'(n);
    {sc_req_seq, sc_req_op, sc_req_addr, sc_req_data} <= request;
    moved = !request_rst && space_seen[n];
    @(negedge tx_clk);
    sc_req_valid <= 1'b0;
    if (moved) begin
      request_queue[n].push_back(request);
      requests_sent++;
    end else begin
      requests_refused++;
    end
  endtask

  initial begin
    logic [31:0] value;
    logic        error;

    if ($test$plusargs("offset")) gearbox_offset = 1'b1;
    void'($value$plusargs("jitter=%d", jitter));
    wide_zone = SAMPLER_WINDOW + 2 * jitter > SPECIFIED_ZONE * TAP_PS;
    $display("jitter of 0 to %0d ps on every transition, zones of about %0d taps, %s", 2 * jitter,
             (SAMPLER_WINDOW + 2 * jitter) / TAP_PS, wide_zone ? "wider than specified" : "as specified");
    for (int n = 0; n < 16; n++) begin
      link_phase[n]  = $urandom_range(0, 12 * UI - 1);
      link_drift[n]  = 0;
      busy_until[n]  = 0;
      return_ack[n]  = 1'b0;
      return_busy[n] = 1'b0;
      fe_code[n]       = INTERVAL_DEFAULT;
      fe_follows[n]    = 1'b1;
      track_first[n]   = 1'b1;
      card_mark[n]     = -1;
      card_dropped[n]  = -1;
      channel_free[n]  = 1'b1;
    end
    begin
      logic [5:0] track [$];
      track.push_back(TRACK_TYPE);
      check(crc6_symbols(track) == TRACK_CRC, "CRC-6 of the TRACK type is not 0x0C");
    end

    $display("%0t reset", $time);
    repeat (10) @(posedge tx_clk);
    @(negedge tx_clk);
    tx_rst <= 1'b0;
    throttle_from = $time;
    register_access(1'b0, REG_TRACK_INTERVAL, '0, value, error);
    check(!error && value == 32'(INTERVAL_DEFAULT), $sformatf("TRACK_INTERVAL resets to %0d", value));

    // The return links drift from here on, so the short interval goes out at once
    register_access(1'b1, REG_TRACK_INTERVAL, 32'd64, value, error);
    check(error, "TRACK_INTERVAL write of 64 accepted");
    register_access(1'b1, REG_TRACK_INTERVAL, 32'(INTERVAL_CODE), value, error);
    check(!error, "TRACK_INTERVAL write refused");
    register_access(1'b0, REG_TRACK_INTERVAL, '0, value, error);
    check(!error && value == 32'(INTERVAL_CODE), $sformatf("TRACK_INTERVAL reads %0d after a write", value));

    // Bring up the return links and check where each one parked
    wait_sync("bring-up");
    ack_loss_from = $time;
    excuse_scans  = wide_zone;
    for (int n = 0; n < 16; n++) begin
      logic [31:0] state;
      int          parked;
      check_tracking(n, "bring-up", state, parked);
    end
    register_access(1'b0, REG_LINK_SCANNING, '0, value, error);
    check(!error && value == 32'd0, $sformatf("LINK_SCANNING %h with every link in SYNC", value));
    $display("%0t parked taps checked against the tracked zones", $time);

    if ($test$plusargs("drift")) drift_run();
    else                         standard_run();

    $display("%0t %0d reports, %0d replies, worst %0d ps after its last frame, %0d ACK records, %0d BUFFER records in %0d groups, largest %0d",
             $time, reports_seen, replies_seen, worst_reply, acks_recorded, buffers_recorded, groups_recorded,
             largest_group);
    check(messages_held > 0 && starts_after_gap > 0,
          $sformatf("messages waited for a TRACK in %0d frames and %0d messages started right after a gap",
                    messages_held, starts_after_gap));
    $display("%0t messages waited for a TRACK in %0d frames and %0d messages started right after a gap", $time,
             messages_held, starts_after_gap);
    begin
      string spread;
      spread = "";
      foreach (distances[d]) if (distances[d] != 0) spread = {spread, $sformatf(" %0d:%0d", d, distances[d])};
      $display("%0t parked tap to zone tap, distance:reads%s; %0d reads of a zone left behind, %0d reads repeated",
               $time, spread, stale_zones, eye_rereads);
    end
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
