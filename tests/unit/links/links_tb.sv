// Link block testbench

`timescale 1ps/1ps

module links_tb;

  import link_pkg::*;

  localparam int UI            = 2079;
  localparam int ORBIT_LENGTH  = 256;
  localparam int LATENCY       = (LINK_PIPE_CYCLES * 4 + ODDR_LATENCY_UI) * UI;
  localparam int JITTER        = 440;
  localparam int REACTION      = 40 * UI;
  localparam int DRIFT_LINK    = 5;
  localparam int SILENT_LINK   = 3;
  localparam int SCAN_FRAMES   = 32;
  localparam int PROBE_FRAMES  = 64;
  localparam int DRIFT_RATE    = 20;        // ps per us
  localparam longint DRIFT_HALF = 100_000_000;
  localparam longint DRIFT_TIME = 320_000_000;

  // Clocks and reset
  logic tx_eclk = 1'b0;
  logic tx_clk  = 1'b0;
  logic tx_rst  = 1'b1;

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
  logic        sc_req_ready;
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

  ttc_links #(
    .SCAN_FRAMES            (SCAN_FRAMES),
    .PROBE_FRAMES           (PROBE_FRAMES),
    .PROBE_ERRORS           (2),
    .RESYNC_FRAMES          (1024),
    .TRACK_UNIT             (16),
    .TRACK_INTERVAL_DEFAULT (16'd0)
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
    .sc_req_ready     (sc_req_ready),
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
  logic [31:0] ack_queue     [16][$];
  int          replies_seen = 0;
  int          acks_recorded = 0;
  int          buffers_recorded = 0;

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
  logic [15:0] report_busy_mask [int];
  longint      card_busy_rise [$];
  longint      card_busy_fall [$];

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
      check(fe_message[n][8] == {6'b0, orbit % 4 == 0, 1'b1},
            $sformatf("link %0d TIMING flags %h for orbit %0d", n, fe_message[n][8], orbit));
      // Acknowledge most heartbeat frames and report a buffer level
      // One front-end stays idle until traffic starts, so that its return
      // link is aligned on the constant idle frame.
      if (n == SILENT_LINK && !traffic) return;
      if ((orbit + n) % 5 != 0) begin
        send_return(n, 6'h01, 72'({orbit, 4'(n)}), 6);
        acks_sent[n].push_back(orbit);
        ack_queue[n].push_back(orbit);
        return_ack[n] = 1'b1;
      end
      if (drift_mode) send_return(n, 6'h02, 72'({orbit[7:0], 4'(n)}), 2);
      else            send_return(n, 6'h02, 72'({8'(10 + n), 4'h3}), 2);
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

  // Whether a front-end was busy through part of a span, surely or maybe
  task automatic front_end_busy(input int n, input longint first, input longint last,
                                output bit surely, output bit maybe);
    surely = 1'b0;
    maybe  = 1'b0;
    for (int i = 0; i < busy_on[n].size(); i++) begin
      longint off;
      off = i < busy_off[n].size() ? busy_off[n][i] : 64'h7FFF_FFFF_FFFF;
      if (busy_on[n][i] + REACTION < last && off > first + REACTION) surely = 1'b1;
      if (busy_on[n][i] < last && off + REACTION > first) maybe = 1'b1;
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
          report_ack_mask[orbit]  = ack_mask;
          report_busy_mask[orbit] = busy_mask;
          if (orbit_start.exists(orbit + 1)) begin
            for (int n = 0; n < 16; n++) begin
              bit surely;
              bit maybe;
              front_end_busy(n, orbit_start[orbit], orbit_start[orbit + 1], surely, maybe);
              if (surely) check(busy_mask[n], $sformatf("REPORT %0d busy bit %0d clear while the front-end was busy",
                                                        orbit, n));
              if (surely) busy_bits_checked++;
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
            check(ack_mask[n] == sent, $sformatf("REPORT %0d acknowledge bit %0d is %b", orbit, n, ack_mask[n]));
          end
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
              front_end_busy(n, first, last, surely, maybe);
              foreach (error_times[n][i]) begin
                if (error_times[n][i] < last && error_times[n][i] + 24 * UI + REACTION > first) maybe = 1'b1;
              end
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
  longint error_times [16][$];
  int  link_phase [16];
  int  link_drift [16];
  bit  drifting = 1'b0;
  longint busy_until [16];

  for (genvar g = 0; g < 16; g++) begin : front_end
    initial begin
      logic [6:0]  state;
      logic [7:0]  payload;
      logic [7:0]  scrambled;
      logic [11:0] frame;
      longint      frame_start;
      bit          corrupt;
      bit          idle;
      int          flip;
      int          slip;
      state = '0;
      #1;
      #(link_phase[g]);
      forever begin
        frame_start = $time;

        // Toggle busy now and then once traffic runs
        if (traffic && !drifting && $urandom_range(0, 2999) == 0) begin
          if (!return_busy[g]) begin
            return_busy[g] = 1'b1;
            busy_on[g].push_back(frame_start);
            busy_until[g] = frame_start + longint'($urandom_range(40, 200)) * 12 * UI;
          end
        end
        if (return_busy[g] && frame_start >= busy_until[g]) begin
          return_busy[g] = 1'b0;
          busy_off[g].push_back(frame_start);
        end

        // The two frames after an uncorrectable one carry idle symbols, since
        // the first is suspect and the receiver then waits for an idle symbol
        idle = hold_symbol[g] != 0 || return_symbols[g].size() == 0;
        if (idle) begin
          payload = {return_busy[g], return_ack[g], 6'd0};
        end else begin
          int tag;
          tag = return_tags[g].pop_front();
          payload = {return_busy[g], return_ack[g], return_symbols[g].pop_front()};
          if (tag >= 0) begin
            if (message_first[tag] < 0) message_first[tag] = frame_start;
            message_last[tag] = frame_start;
          end
        end
        return_ack[g] = 1'b0;
        for (int b = 7; b >= 0; b--) begin
          scrambled[b] = payload[b] ^ state[5] ^ state[6];
          state = {state[5:0], scrambled[b]};
        end
        frame = {scrambled, ~check_bits(scrambled)};

        // Flip one bit now and then, and more rarely S[0] and S[3], whose
        // columns add up to the unused syndrome 0x6
        corrupt = 1'b0;
        if (injecting && hold_symbol[g] == 0 && idle) begin
          if ($urandom_range(0, 499) == 0) begin
            flip = $urandom_range(0, 11);
            frame[flip] = !frame[flip];
            singles_injected[g]++;
          end else if ($urandom_range(0, 1999) == 0) begin
            frame[7] = !frame[7];
            frame[4] = !frame[4];
            doubles_injected[g]++;
            error_times[g].push_back(frame_start);
            corrupt = 1'b1;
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

        // Move each transition by a random amount to close the eye
        for (int b = 11; b >= 0; b--) begin
          fork
            begin
              automatic logic level = frame[b];
              automatic int   shift = $urandom_range(0, 2 * JITTER);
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

  // Check the record and reply outputs
  always @(posedge tx_clk) begin
    if (!tx_rst) begin
      sc_rep_ready <= $urandom_range(0, 3) != 0;
      rec_ready    <= $urandom_range(0, 3) != 0;
      if (sc_rep_valid && sc_rep_ready) begin
        replies_seen++;
        if (reply_queue[sc_rep_link].size() == 0) fail($sformatf("unexpected reply from link %0d", sc_rep_link));
        else check(reply_queue[sc_rep_link].pop_front()
                   == {sc_rep_seq, sc_rep_status, 4'h0, sc_rep_data},
                   $sformatf("reply from link %0d does not match", sc_rep_link));
      end
      if (rec_valid && rec_ready) begin
        if (rec_type == RECORD_ACK) begin
          bit found;
          acks_recorded++;
          found = 1'b0;
          // An acknowledge sent while its link probes or scans is lost
          while (ack_queue[rec_link].size() != 0 && !found) begin
            if (ack_queue[rec_link].pop_front() == rec_data[35:4]) found = 1'b1;
            else begin
              acks_lost++;
              if (traffic && !drifting && !keep_reports) fail($sformatf("ACK lost on link %0d", rec_link));
            end
          end
          check(found || drifting, $sformatf("unexpected ACK record from link %0d", rec_link));
          check(rec_data[3:0] == 4'(rec_link), "ACK record status wrong");
          void'(deliver(rec_link, 6'h01, 36'(rec_data[35:4])));
        end else if (rec_type == RECORD_BUFFER) begin
          buffers_recorded++;
          void'(deliver(rec_link, 6'h02, 36'(rec_data[11:0])));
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

  // Keep the card's busy intervals of the drift run
  longint drift_cycles = 0;
  longint busy_cycles  = 0;
  always @(posedge tx_clk) begin
    if (drift_mode && !tx_rst) begin
      drift_cycles++;
      if (card_busy) busy_cycles++;
      if (card_busy && card_busy_rise.size() == card_busy_fall.size()) card_busy_rise.push_back($time);
      if (!card_busy && card_busy_rise.size() > card_busy_fall.size()) card_busy_fall.push_back($time);
    end
  end

  function automatic bit card_busy_between(input longint first, input longint last);
    foreach (card_busy_rise[i]) begin
      longint fall;
      fall = i < card_busy_fall.size() ? card_busy_fall[i] : 64'h7FFF_FFFF_FFFF;
      if (card_busy_rise[i] <= last && fall >= first) return 1'b1;
    end
    return 1'b0;
  endfunction

  // Check that a probing link holds the card busy
  logic [15:0] probing_delayed [3];
  always @(posedge tx_clk) begin
    probing_delayed[0] <= dut.link_probing;
    probing_delayed[1] <= probing_delayed[0];
    probing_delayed[2] <= probing_delayed[1];
    if (!tx_rst && (probing_delayed[2] & probing_delayed[1] & dut.link_probing) != '0) begin
      check(card_busy, "card not busy while a link probes");
    end
  end

  // Return links drifting at DRIFT_RATE, reversing every DRIFT_HALF
  // Every ACK and BUFFER message sent in the drift must reach the records,
  // or the card must have counted its link busy while the message's frames
  // arrived: its bit set in the REPORT busy mask of that heartbeat frame and
  // card_busy high at the time.
  task automatic drift_run();
    logic [31:0] value;
    logic        error;
    int          interval;
    int          delivered;
    int          excused;
    int          unjudged;
    real         travel;

    if (!$value$plusargs("track_interval=%d", interval)) interval = 2000;
    register_access(1'b1, REG_TRACK_INTERVAL, 32'(interval), value, error);
    check(!error, "TRACK_INTERVAL write refused");
    for (int n = 0; n < 16; n++) begin
      drift_sign[n]     = $urandom_range(0, 1) ? 1 : -1;
      drift_position[n] = 0.0;
      drift_applied[n]  = 0;
      drift_travel[n]   = 0.0;
      ack_queue[n].delete();
    end
    traffic = 1'b1;
    drift_mode_start = $time;
    drift_mode = 1'b1;
    keep_reports = 1'b1;
    $display("%0t drift of %0d ps/us on every return link, reversing every %0d us, TRACK_INTERVAL %0d", $time,
             DRIFT_RATE, DRIFT_HALF / 1_000_000, interval);
    while ($time < drift_mode_start + DRIFT_TIME) begin
      repeat (6000) @(posedge tx_clk);
      $display("%0t drift: link 0 moved %0d ps, links in SYNC %h, scanning %h, probing %h, %0d messages sent",
               $time, drift_applied[0], link_sync, link_scanning, dut.link_probing, message_watched.size());
    end
    drift_mode = 1'b0;

    // Wait for the REPORTs of the last heartbeat frames
    repeat (6 * ORBIT_LENGTH * 3) @(posedge tx_clk);

    delivered = 0;
    excused   = 0;
    unjudged  = 0;
    foreach (message_watched[i]) begin
      int     id;
      int     n;
      longint first;
      longint last;
      bit     reported;
      bit     busy_bit;
      id = message_watched[i];
      n  = message_link[id];
      if (message_first[id] < 0) continue;
      first = message_first[id];
      last  = message_last[id] + 12 * UI + REACTION;

      if (message_delivered.exists(id)) begin
        delivered++;
        if (message_kind[id] == 6'h01 && report_ack_mask.exists(int'(message_key[id])))
          check(report_ack_mask[int'(message_key[id])][n],
                $sformatf("link %0d ACK for orbit %0d recorded but missing from its REPORT", n, message_key[id]));
        continue;
      end

      // the heartbeat frames in which the message's frames arrived
      reported = 1'b0;
      busy_bit = 1'b0;
      foreach (orbit_start[orbit]) begin
        if (orbit_start[orbit] > last || !orbit_start.exists(orbit + 1) || orbit_start[orbit + 1] <= first) continue;
        if (report_busy_mask.exists(orbit)) begin
          reported = 1'b1;
          if (report_busy_mask[orbit][n]) busy_bit = 1'b1;
        end
      end
      if (!reported) begin
        unjudged++;
        fail($sformatf("link %0d %s sent at %0t lost, and no REPORT covers it", n,
                       message_kind[id] == 6'h01 ? "ACK" : "BUFFER", first));
        continue;
      end
      if (busy_bit && card_busy_between(first, last)) begin
        excused++;
      end else begin
        fail($sformatf("link %0d %s sent from %0t to %0t lost while the link was not counted busy (busy mask %b, card_busy %b)",
                       n, message_kind[id] == 6'h01 ? "ACK" : "BUFFER", message_first[id], message_last[id],
                       busy_bit, card_busy_between(first, last)));
      end
      if (message_kind[id] == 6'h01 && report_ack_mask.exists(int'(message_key[id])))
        check(!report_ack_mask[int'(message_key[id])][n],
              $sformatf("link %0d ACK for orbit %0d reported but never recorded", n, message_key[id]));
    end

    travel = 0.0;
    for (int n = 0; n < 16; n++) if (drift_travel[n] > travel) travel = drift_travel[n];
    check(travel > real'(UI), $sformatf("return links drifted only %0.0f ps", travel));
    check(message_watched.size() > 16 * 20, $sformatf("only %0d messages sent in the drift", message_watched.size()));
    for (int n = 0; n < 16; n++) begin
      int scans;
      int probes;
      int losses;
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_SCAN), '0, value, error);
      scans = int'(value);
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_PROBE), '0, value, error);
      probes = int'(value);
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_SYNC_LOSS), '0, value, error);
      losses = int'(value);
      $display("%0t link %0d: moved %0d ps, %0d scans, %0d probes, %0d SYNC losses", $time, n, drift_applied[n],
               scans, probes, losses);
    end
    $display("%0t drift done: %0.0f ps of drift, card busy %0d%% of the time, %0d messages, %0d delivered, %0d lost while busy, %0d busy bits and %0d blind cycles checked",
             $time, travel, drift_cycles == 0 ? 0 : int'(100 * busy_cycles / drift_cycles), message_watched.size(),
             delivered, excused, busy_bits_checked, blind_checked);
  endtask

  // Traffic, errors, requests, slow drift on one link, a tx reset and a stop
  task automatic standard_run();
    logic [31:0] value;
    logic        error;

    // Run traffic
    for (int n = 0; n < 16; n++) ack_queue[n].delete();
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
    $display("%0t throttle: %0d BX judged, %0d codes accepted, %0d rejected, counters match", $time,
             throttle_checked, codes_accepted, codes_rejected);
    for (int n = 0; n < 16; n++) begin
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_CORRECTED), '0, value, error);
      check(value == 32'(singles_injected[n]), $sformatf("link %0d corrected %0d, injected %0d", n, value, singles_injected[n]));
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_UNCORRECTABLE), '0, value, error);
      check(value == 32'(doubles_injected[n]), $sformatf("link %0d uncorrectable %0d, injected %0d", n, value, doubles_injected[n]));
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_SUSPECT), '0, value, error);
      check(value == 32'(doubles_injected[n]), $sformatf("link %0d suspect %0d, injected %0d", n, value, doubles_injected[n]));
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(COUNT_SYNC_LOSS), '0, value, error);
      check(value == 0, $sformatf("link %0d lost SYNC %0d times", n, value));
    end
    check(accepted_total > 100 && rejected_total > 10, "too few accepted or rejected codes");
    check(replies_seen == requests_sent, $sformatf("%0d replies for %0d requests", replies_seen, requests_sent));
    check(reports_checked > 5, $sformatf("only %0d reports checked", reports_checked));
    for (int n = 0; n < 16; n++) begin
      check(frames_lined_up[n] > 1000, $sformatf("link %0d only %0d frames lined up", n, frames_lined_up[n]));
      check(timing_seen[n] > 5, $sformatf("link %0d only %0d TIMING messages", n, timing_seen[n]));
      check(request_queue[n].size() == 0, $sformatf("link %0d requests never arrived", n));
    end

    // Follow a drifting eye
    for (int n = 0; n < 16; n++) if (return_busy[n]) begin
      return_busy[n] = 1'b0;
      busy_off[n].push_back($time);
    end
    drifting = 1'b1;
    drift_start = $time;
    register_access(1'b1, REG_TRACK_INTERVAL, 32'd2, value, error);
    $display("%0t tracking with link %0d drifting", $time, DRIFT_LINK);
    while (link_drift[DRIFT_LINK] < 300) repeat (300) @(posedge tx_clk);
    repeat (20000) @(posedge tx_clk);
    register_access(1'b1, REG_TRACK_INTERVAL, 32'd0, value, error);
    while (link_scanning != 16'h0000 || dut.link_probing != 16'h0000) @(posedge tx_clk);
    register_access(1'b0, REG_LINK_BASE + 12'(16 * DRIFT_LINK) + 12'(COUNT_PROBE), '0, value, error);
    check(value >= 3, $sformatf("only %0d probes", value));
    register_access(1'b0, REG_LINK_BASE + 12'(16 * DRIFT_LINK) + 12'(COUNT_SYNC_LOSS), '0, value, error);
    check(value == 0, $sformatf("%0d sync losses while tracking", value));
    register_access(1'b0, REG_LINK_BASE + 12'(16 * DRIFT_LINK) + 12'(COUNT_SCAN), '0, value, error);
    check(value == 1, $sformatf("%0d scans while tracking", value));
    register_access(1'b0, REG_LINK_BASE + 12'(16 * DRIFT_LINK) + 12'(LINK_EYE), '0, value, error);
    begin
      int tap;
      int left;
      int right;
      tap   = int'(value[22:16]);
      right = int'(value[14:8]);
      left  = int'(value[6:0]);
      $display("%0t link %0d after drift: tap %0d, edges %0d and %0d", $time, DRIFT_LINK, tap, left, right);
      check(tap - (left + right) / 2 <= 1 && (left + right) / 2 - tap <= 1, "tap not between the edges");
    end
    // Check registers
    register_access(1'b0, REG_LINK_ENABLE, '0, value, error);
    check(value == 32'h0000_FFFF && !error, "LINK_ENABLE default");
    register_access(1'b1, REG_LINK_SYNC, 32'd1, value, error);
    check(error, "write to a read-only register accepted");
    register_access(1'b0, 12'h0FF, '0, value, error);
    check(error, "read of an unknown register accepted");
    register_access(1'b0, REG_LINK_BASE + 12'(COUNT_FRAME), '0, value, error);
    check(value > 1000, $sformatf("frame count %0d", value));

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
    repeat (5) @(posedge tx_clk);
    tx_rst <= 1'b0;
    throttle_from = $time;
    register_access(1'b0, REG_LINK_ENABLE, '0, value, error);
    check(value == 32'h0000_FFFF && !error, "register access right after reset");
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
    check(value == 2, $sformatf("link 0 counted %0d scans since reset", value));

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
  endtask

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

  // Issue a slow-control request to a random link
  int requests_sent = 0;
  int requests_refused = 0;
  task automatic send_request();
    int n;
    logic [63:0] request;
    n = $urandom_range(0, 15);
    request = {8'(requests_sent), 8'd2, 16'($urandom), 32'($urandom)};
    @(posedge tx_clk);
    sc_req_valid <= 1'b1;
    sc_req_link  <= 4'(n);
    {sc_req_seq, sc_req_op, sc_req_addr, sc_req_data} <= request;
    @(posedge tx_clk);
    if (sc_req_ready) begin
      request_queue[n].push_back(request);
      requests_sent++;
    end else begin
      requests_refused++;
    end
    sc_req_valid <= 1'b0;
  endtask

  initial begin
    logic [31:0] value;
    logic        error;

    if ($test$plusargs("offset")) gearbox_offset = 1'b1;
    for (int n = 0; n < 16; n++) begin
      link_phase[n]  = $urandom_range(0, 12 * UI - 1);
      link_drift[n]  = 0;
      busy_until[n]  = 0;
      return_ack[n]  = 1'b0;
      return_busy[n] = 1'b0;
    end

    $display("%0t reset", $time);
    repeat (10) @(posedge tx_clk);
    tx_rst <= 1'b0;
    throttle_from = $time;

    // Bring up the return links
    wait_sync("bring-up");
    // The pad and delay-line offsets of the models are unknown here, so
    // check the tap against the edges that the scan found and the eye width
    // against the jitter that closes the eye
    for (int n = 0; n < 16; n++) begin
      int tap;
      int left;
      int right;
      register_access(1'b0, REG_LINK_BASE + 12'(16 * n) + 12'(LINK_EYE), '0, value, error);
      tap   = int'(value[22:16]);
      right = int'(value[14:8]);
      left  = int'(value[6:0]);
      check(2 * tap >= left + right - 2 && 2 * tap <= left + right + 2,
            $sformatf("link %0d tap %0d not centred between %0d and %0d", n, tap, left, right));
      if (left != 0 && right != 127) begin
        check(right - left - 1 >= (UI - 2 * JITTER) / 25 - 6 && right - left - 1 <= (UI - 2 * JITTER) / 25 + 12,
              $sformatf("link %0d eye from %0d to %0d", n, left, right));
      end
    end
    $display("%0t taps checked against the eye edges", $time);

    if ($test$plusargs("drift")) drift_run();
    else                         standard_run();

    $display("%0t %0d reports, %0d replies, %0d ACK records, %0d BUFFER records", $time,
             reports_seen, replies_seen, acks_recorded, buffers_recorded);
    $display("%0d passed, %0d failed", checks - errors, errors);
    $finish;
  end

endmodule
