// Front-end links, return links, busy and upstream

module ttc_links #(
  parameter int QUEUE_DEPTH   = 512,
  parameter int RECORD_DEPTH  = 512,
  parameter int SCAN_FRAMES   = 4,
  parameter int SETTLE_CYCLES = 12,
  parameter int RESYNC_FRAMES = 4096
) (
  input  logic        tx_clk,
  input  logic        tx_sclk_right,
  input  logic        tx_eclk_left,
  input  logic        tx_eclk_right,
  input  logic        tx_rst,
  input  logic        io_reset,

  output logic [15:0] link_tx,
  input  logic [15:0] link_rx,
  output logic        upstream_tx,

  input  logic        tx_bx_strobe,
  input  logic [15:0] tx_code,
  input  logic        tx_bc0,
  input  logic [11:0] tx_bunch,
  input  logic        tx_bunch_jump,
  input  logic [31:0] tx_orbit,
  input  logic        tx_hbf_start,
  input  logic        tx_stf_start,
  input  logic [7:0]  tx_hbf_length,
  input  logic [15:0] tx_stf_count,
  input  logic        gearbox_offset,
  input  logic        links_run,
  input  logic        busy_holdover,
  input  logic        busy_calibration,
  input  logic        busy_downlink,

  output logic        card_busy,
  output logic        accepted,
  output logic [4:0]  accepted_index,
  output logic        rejected,
  output logic [15:0] link_sync,
  output logic [15:0] link_scanning,

  input  logic        reg_valid,
  input  logic        reg_write,
  input  logic [11:0] reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ready,
  output logic [31:0] reg_rdata,
  output logic        reg_error,

  output logic        framers_open,
  input  logic        sc_req_valid,
  output logic [15:0] sc_req_space,
  input  logic [3:0]  sc_req_link,
  input  logic [7:0]  sc_req_op,
  input  logic [15:0] sc_req_addr,
  input  logic [31:0] sc_req_data,
  input  logic [7:0]  sc_req_seq,

  output logic        sc_rep_valid,
  input  logic        sc_rep_ready,
  output logic [3:0]  sc_rep_link,
  output logic [7:0]  sc_rep_seq,
  output logic [3:0]  sc_rep_status,
  output logic [31:0] sc_rep_data,

  output logic        rec_valid,
  input  logic        rec_ready,
  output logic [3:0]  rec_link,
  output logic [1:0]  rec_type,
  output logic [35:0] rec_data
);

  import link_pkg::*;

  logic        run;
  logic [1:0]  side_run;
  logic        run_previous;
  logic        stopped;
  logic        restart_all;

  logic [15:0] link_enable;
  logic [1:0]  ack_window;
  logic [5:0]  track_interval;
  logic [15:0] rescan;

  logic        strobe1;
  logic        bc01;
  logic        busy1;
  logic [1:0]  side_strobe;
  logic [1:0]  side_bc0;
  logic [4:0]  side_index [2];
  logic [1:0]  timing_active;
  logic [1:0]  timing_symbol [2];
  logic [1:0]  request_open;
  logic        length_known;
  logic [1:0]  frame_strobe;
  logic [11:0] trigger_frame [2];

  logic [15:0] link_busy;
  logic [15:0] busy_links;
  logic [15:0] unit_sync;
  logic [15:0] unit_scanning;
  logic [15:0] busy_seen;
  logic [31:0] accepted_count;
  logic [31:0] rejected_count;
  logic [31:0] report_count;
  logic        report_sent;

  logic [15:0] request_write;
  logic [63:0] request;
  logic [63:0] side_request [2];
  logic [15:0] request_space;
  logic [15:0] space_seen;
  logic [15:0] request_level [16];

  logic [3:0]  word_out [16];
  logic [3:0]  word_in  [16];
  logic [3:0]  upstream_word;
  logic [15:0] delay_load_n;
  logic [15:0] delay_move;
  logic [15:0] delay_direction;

  logic [15:0] ack_pending;
  logic [31:0] ack_orbit [16];
  logic [15:0] level_pending;
  logic [7:0]  level [16];
  logic [3:0]  scan_link;
  logic        scan_side;
  logic [15:0] scan_take;
  logic [1:0]  side_ack_valid;
  logic [31:0] side_ack_orbit [2];
  logic [1:0]  side_level_valid;
  logic [7:0]  side_level [2];

  logic [15:0] record_valid;
  logic [1:0]  record_kind [16];
  logic [35:0] record_data [16];
  logic [15:0] record_take;
  logic [15:0] reply_valid;
  logic [43:0] reply_data [16];
  logic [15:0] reply_take;

  typedef enum logic [2:0] {
    ACCESS_IDLE,
    ACCESS_FETCH,
    ACCESS_GATHER,
    ACCESS_SELECT,
    ACCESS_REPLY
  } access_state_t;

  access_state_t access_state;
  logic [31:0]   stat_data [16];
  logic [2:0]    side_link [2];
  logic [31:0]   side_stat [2];

  // Copy the tx reset for the common logic, like each link's own copy
  logic common_rst;

  reset_copy common_reset (.clk (tx_clk), .rst_in (tx_rst), .rst_out (common_rst));

  // Restart the return links when the links run again after a stop. The
  // aligners scan as they leave reset, so the first run after a tx reset is
  // not a restart.
  always_ff @(posedge tx_clk or posedge common_rst) begin
    if (common_rst) begin
      run          <= 1'b0;
      run_previous <= 1'b0;
      stopped      <= 1'b0;
      restart_all  <= 1'b0;
    end else begin
      run          <= links_run;
      run_previous <= run;
      if (run_previous && !run)
        stopped <= 1'b1;
      else if (run)
        stopped <= 1'b0;
      restart_all  <= run && stopped;
    end
  end

  // Copy the run flag for each side's framers, in step with run
  for (genvar side = 0; side < 2; side++) begin : run_copy
    (* keep *)
    always_ff @(posedge tx_clk or posedge common_rst) begin
      if (common_rst) side_run[side] <= 1'b0;
      else            side_run[side] <= links_run;
    end
  end

  busy_throttle throttle (
    .clk              (tx_clk),
    .rst              (common_rst),
    .link_enable      (link_enable),
    .link_busy        (link_busy),
    .busy_holdover    (busy_holdover),
    .busy_calibration (busy_calibration),
    .busy_downlink    (busy_downlink),
    .bx_strobe        (tx_bx_strobe),
    .bc0              (tx_bc0),
    .code             (tx_code),
    .card_busy        (card_busy),
    .busy_links       (busy_links),
    .strobe_out       (strobe1),
    .bc0_out          (bc01),
    .busy_out         (busy1),
    .side_strobe      (side_strobe),
    .side_bc0         (side_bc0),
    .side_index       (side_index),
    .accepted         (accepted),
    .rejected         (rejected),
    .decided_index    (accepted_index),
    .accepted_count   (accepted_count),
    .rejected_count   (rejected_count)
  );

  timing_sender timing (
    .clk            (tx_clk),
    .rst            (common_rst),
    .bx_strobe      (tx_bx_strobe),
    .bc0            (tx_bc0),
    .bunch          (tx_bunch),
    .bunch_jump     (tx_bunch_jump),
    .orbit          (tx_orbit),
    .hbf_start      (tx_hbf_start),
    .stf_start      (tx_stf_start),
    .hbf_length     (tx_hbf_length),
    .stf_count      (tx_stf_count),
    .track_interval (track_interval),
    .timing_active  (timing_active),
    .timing_symbol  (timing_symbol),
    .request_open   (request_open),
    .length_known   (length_known)
  );

  // Compute the trigger part of the frame once for the links of each side
  for (genvar side = 0; side < 2; side++) begin : trigger
    (* keep *)
    always_ff @(posedge tx_clk or posedge common_rst) begin
      if (common_rst) begin
        frame_strobe[side]  <= 1'b0;
        trigger_frame[side] <= '0;
      end else begin
        frame_strobe[side] <= side_strobe[side];
        if (side_strobe[side]) begin
          trigger_frame[side] <= hamming_linear(scramble(7'h00, {side_bc0[side], side_index[side], 2'b00}));
        end
      end
    end
  end

  // Tell the link senders when the framers take requests
  // The framers open slots only once the TIMING sender has measured an orbit,
  // up to two orbits after a tx reset, and only while the links run.
  always_ff @(posedge tx_clk or posedge common_rst) begin
    if (common_rst) framers_open <= 1'b0;
    else            framers_open <= links_run && length_known;
  end

  // Queue slow-control requests per link
  // The space flags are registered here and again beside the Ethernet
  // unit's request slice, which takes a request only when its link's copy is
  // set. The two copies come from the same flags under the same reset, so
  // they agree in every cycle. Each request passes one more flop near its
  // framer. A queue still has room for the five requests that can be
  // accepted before its flag falls.
  always_ff @(posedge tx_clk or posedge common_rst) begin
    if (common_rst) space_seen <= '0;
    else            space_seen <= request_space;
  end

  assign sc_req_space = request_space;

  always_ff @(posedge tx_clk or posedge common_rst) begin
    if (common_rst) begin
      request_write <= '0;
      request       <= '0;
    end else begin
      for (int n = 0; n < LINK_COUNT; n++) request_write[n] <= sc_req_valid && sc_req_link == 4'(n) && space_seen[n];
      request       <= {sc_req_seq, sc_req_op, sc_req_addr, sc_req_data};
    end
  end

  for (genvar side = 0; side < 2; side++) begin : request_copy
    (* keep *)
    always_ff @(posedge tx_clk) begin
      side_request[side] <= request;
    end
  end

  for (genvar n = 0; n < LINK_COUNT; n++) begin : link
    logic        link_rst;
    logic        link_io_rst;
    logic        sclk;
    logic        eclk;
    logic        restart;
    logic [5:0]  interval;
    logic        write;
    logic [3:0]  address;

    reset_copy link_reset    (.clk (tx_clk), .rst_in (tx_rst), .rst_out (link_rst));
    reset_copy link_io_reset (.clk (tx_clk), .rst_in (io_reset), .rst_out (link_io_rst));

    // Copy the restart, interval, request strobe and statistic address next
    // to the unit
    // The restart reaches deep into the tracker's enables, the interval into
    // the decoder's TRACK schedule and the address into the statistic read.
    // The copies are kept, because synthesis would merge the sixteen
    // identical flops into one that drives every unit across the die. The
    // address follows reg_addr while the port is idle, so that it also differs
    // from the access address, which synthesis would otherwise merge with it.
    (* keep *)
    always_ff @(posedge tx_clk or posedge link_rst) begin
      if (link_rst) begin
        restart  <= 1'b0;
        interval <= TRACK_INTERVAL_DEFAULT;
        write    <= 1'b0;
        address  <= '0;
      end else begin
        restart  <= restart_all || rescan[n];
        interval <= track_interval;
        write    <= request_write[n];
        if (access_state == ACCESS_IDLE) address <= reg_addr[3:0];
      end
    end

    // Links 0 to 7 sit on the left side, 8 to 15 on the right
    localparam int SIDE = n / 8;

    if (n < 8) begin : left
      assign sclk = tx_clk;
      assign eclk = tx_eclk_left;
    end else begin : right
      assign sclk = tx_sclk_right;
      assign eclk = tx_eclk_right;
    end

    link_framer #(
      .QUEUE_DEPTH (QUEUE_DEPTH)
    ) framer (
      .clk           (tx_clk),
      .rst           (link_rst),
      .run           (side_run[SIDE]),
      .offset        (gearbox_offset),
      .bx_strobe     (side_strobe[SIDE]),
      .bc0           (side_bc0[SIDE]),
      .timing_active (timing_active[SIDE]),
      .timing_symbol (timing_symbol[SIDE]),
      .request_open  (request_open[SIDE]),
      .frame_strobe  (frame_strobe[SIDE]),
      .trigger_frame (trigger_frame[SIDE]),
      .request_valid (write),
      .request       (side_request[SIDE]),
      .request_space (request_space[n]),
      .queue_level   (request_level[n]),
      .word          (word_out[n])
    );

    link_serializer serializer (
      .sclk     (sclk),
      .eclk     (eclk),
      .io_reset (link_io_rst),
      .word     (word_out[n]),
      .pad      (link_tx[n])
    );

    return_capture capture (
      .sclk            (sclk),
      .eclk            (eclk),
      .io_reset        (link_io_rst),
      .pad             (link_rx[n]),
      .delay_load_n    (delay_load_n[n]),
      .delay_move      (delay_move[n]),
      .delay_direction (delay_direction[n]),
      .word            (word_in[n])
    );

    return_link_unit #(
      .RECORD_DEPTH  (RECORD_DEPTH),
      .SCAN_FRAMES   (SCAN_FRAMES),
      .SETTLE_CYCLES (SETTLE_CYCLES),
      .RESYNC_FRAMES (RESYNC_FRAMES)
    ) unit (
      .clk             (tx_clk),
      .rst             (link_rst),
      .word            (word_in[n]),
      .delay_load_n    (delay_load_n[n]),
      .delay_move      (delay_move[n]),
      .delay_direction (delay_direction[n]),
      .restart         (restart),
      .track_interval  (interval),
      .busy            (link_busy[n]),
      .in_sync         (unit_sync[n]),
      .scanning        (unit_scanning[n]),
      .ack_pending     (ack_pending[n]),
      .ack_orbit       (ack_orbit[n]),
      .ack_take        (scan_take[n]),
      .level_pending   (level_pending[n]),
      .level           (level[n]),
      .level_take      (scan_take[n]),
      .record_valid    (record_valid[n]),
      .record_kind     (record_kind[n]),
      .record_data     (record_data[n]),
      .record_take     (record_take[n]),
      .reply_valid     (reply_valid[n]),
      .reply_data      (reply_data[n]),
      .reply_take      (reply_take[n]),
      .request_level   (request_level[n]),
      .stat_address    (address),
      .stat_data       (stat_data[n])
    );
  end

  // Register the link states for the register port and the status outputs
  always_ff @(posedge tx_clk or posedge common_rst) begin
    if (common_rst) begin
      link_sync     <= '0;
      link_scanning <= '1;
      busy_seen     <= '1;
    end else begin
      link_sync     <= unit_sync;
      link_scanning <= unit_scanning;
      busy_seen     <= link_busy;
    end
  end

  return_buffers buffers (
    .clk           (tx_clk),
    .rst           (common_rst),
    .head_valid    (record_valid),
    .head_kind     (record_kind),
    .head_data     (record_data),
    .head_take     (record_take),
    .reply_valid   (reply_valid),
    .reply_data    (reply_data),
    .reply_take    (reply_take),
    .rec_valid     (rec_valid),
    .rec_ready     (rec_ready),
    .rec_link      (rec_link),
    .rec_type      (rec_type),
    .rec_data      (rec_data),
    .sc_rep_valid  (sc_rep_valid),
    .sc_rep_ready  (sc_rep_ready),
    .sc_rep_link   (sc_rep_link),
    .sc_rep_seq    (sc_rep_seq),
    .sc_rep_status (sc_rep_status),
    .sc_rep_data   (sc_rep_data)
  );

  // Report upstream
  // The scanned link's fields are taken into a flop on its own side of the
  // die in the cycle of its take strobe, so the framer sees them one cycle
  // after scan_link.
  assign scan_take = 16'(1) << scan_link;

  always_ff @(posedge tx_clk or posedge common_rst) begin
    if (common_rst) begin
      scan_side        <= 1'b0;
      side_ack_valid   <= '0;
      side_level_valid <= '0;
    end else begin
      scan_side <= scan_link[3];
      for (int side = 0; side < 2; side++) begin
        side_ack_valid[side]   <= ack_pending[{side[0], scan_link[2:0]}];
        side_level_valid[side] <= level_pending[{side[0], scan_link[2:0]}];
      end
    end
  end

  always_ff @(posedge tx_clk) begin
    for (int side = 0; side < 2; side++) begin
      side_ack_orbit[side] <= ack_orbit[{side[0], scan_link[2:0]}];
      side_level[side]     <= level[{side[0], scan_link[2:0]}];
    end
  end

  upstream_framer #(
    .SLOTS (4)
  ) upstream (
    .clk              (tx_clk),
    .rst              (common_rst),
    .run              (run),
    .offset           (gearbox_offset),
    .bx_strobe        (tx_bx_strobe),
    .orbit            (tx_orbit),
    .hbf_start        (tx_hbf_start),
    .hbf_length       (tx_hbf_length),
    .ack_window       (ack_window),
    .link_enable      (link_enable),
    .payload_strobe   (strobe1),
    .payload_bc0      (bc01),
    .payload_busy     (busy1),
    .busy_links       (busy_links),
    .scan_link        (scan_link),
    .scan_ack_valid   (side_ack_valid[scan_side]),
    .scan_ack_orbit   (side_ack_orbit[scan_side]),
    .scan_level_valid (side_level_valid[scan_side]),
    .scan_level       (side_level[scan_side]),
    .word             (upstream_word),
    .report_sent      (report_sent)
  );

  logic upstream_io_rst;

  reset_copy upstream_io_reset (.clk (tx_clk), .rst_in (io_reset), .rst_out (upstream_io_rst));

  link_serializer upstream_serializer (
    .sclk     (tx_clk),
    .eclk     (tx_eclk_left),
    .io_reset (upstream_io_rst),
    .word     (upstream_word),
    .pad      (upstream_tx)
  );

  // Serve the register port
  logic          access_write;
  logic [11:0]   access_address;
  logic [15:0]   access_data;
  logic          access_wide;
  logic          link_access;
  logic [15:0]   global_hit;
  logic [31:0]   global_data;
  logic          global_known;
  logic          global_writable;

  assign link_access = access_address[11:8] == REG_LINK_BASE[11:8];

  // Decode the address while the statistic is fetched, one flop per
  // register, so that the reply takes the live values through one AND-OR
  always_ff @(posedge tx_clk) begin
    global_hit <= access_address[11:4] == '0 ? 16'(1) << access_address[3:0] : '0;
  end

  assign global_known    = |global_hit[REG_REPORT_COUNT[3:0]:0];
  assign global_writable = global_hit[REG_LINK_ENABLE[3:0]] || global_hit[REG_ACK_WINDOW[3:0]]
                           || global_hit[REG_TRACK_INTERVAL[3:0]] || global_hit[REG_RESCAN[3:0]];
  assign global_data     = {32{global_hit[REG_LINK_ENABLE[3:0]]}}    & 32'(link_enable)
                         | {32{global_hit[REG_ACK_WINDOW[3:0]]}}     & 32'(ack_window)
                         | {32{global_hit[REG_TRACK_INTERVAL[3:0]]}} & 32'(track_interval)
                         | {32{global_hit[REG_CARD_STATUS[3:0]]}}    & {28'b0, busy_downlink, busy_calibration,
                                                                         busy_holdover, card_busy}
                         | {32{global_hit[REG_LINK_SYNC[3:0]]}}      & 32'(link_sync)
                         | {32{global_hit[REG_LINK_SCANNING[3:0]]}}  & 32'(link_scanning)
                         | {32{global_hit[REG_LINK_BUSY[3:0]]}}      & 32'(busy_seen)
                         | {32{global_hit[REG_ACCEPTED_COUNT[3:0]]}} & accepted_count
                         | {32{global_hit[REG_REJECTED_COUNT[3:0]]}} & rejected_count
                         | {32{global_hit[REG_REPORT_COUNT[3:0]]}}   & report_count;

  // Select the statistic on each side first, a cycle before the reply
  // Each side keeps its own copy of the link number for the select, loaded
  // like the address copies of the units.
  for (genvar side = 0; side < 2; side++) begin : statistic
    (* keep *)
    always_ff @(posedge tx_clk or posedge common_rst) begin
      if (common_rst)                       side_link[side] <= '0;
      else if (access_state == ACCESS_IDLE) side_link[side] <= reg_addr[6:4];
    end

    always_ff @(posedge tx_clk) side_stat[side] <= stat_data[{side[0], side_link[side]}];
  end

  always_ff @(posedge tx_clk or posedge common_rst) begin
    if (common_rst) begin
      access_state   <= ACCESS_IDLE;
      access_write   <= 1'b0;
      access_address <= '0;
      access_data    <= '0;
      access_wide    <= 1'b0;
      reg_ready      <= 1'b0;
      reg_rdata      <= '0;
      reg_error      <= 1'b0;
      link_enable    <= 16'hFFFF;
      ack_window     <= 2'd2;
      track_interval <= TRACK_INTERVAL_DEFAULT;
      rescan         <= '0;
      report_count   <= '0;
    end else begin
      reg_ready <= 1'b0;
      rescan    <= '0;
      if (report_sent) report_count <= report_count + 1'b1;

      case (access_state)
        ACCESS_IDLE: begin
          if (reg_valid) begin
            access_write   <= reg_write;
            access_address <= reg_addr;
            access_data    <= reg_wdata[15:0];
            access_wide    <= reg_wdata[31:6] != '0;
            access_state   <= ACCESS_FETCH;
          end
        end

        ACCESS_FETCH:  access_state <= ACCESS_GATHER;

        ACCESS_GATHER: access_state <= ACCESS_SELECT;

        ACCESS_SELECT: begin
          reg_error <= 1'b0;
          reg_rdata <= '0;
          if (link_access) begin
            if (access_write) reg_error <= 1'b1;
            else              reg_rdata <= side_stat[access_address[7]];
          end else if (!global_known || (access_write && !global_writable)) begin
            reg_error <= 1'b1;
          end else if (access_write && global_hit[REG_TRACK_INTERVAL[3:0]] && access_wide) begin
            reg_error <= 1'b1;
          end else if (access_write) begin
            if (global_hit[REG_LINK_ENABLE[3:0]])    link_enable    <= access_data;
            if (global_hit[REG_ACK_WINDOW[3:0]])     ack_window     <= access_data[1:0];
            if (global_hit[REG_TRACK_INTERVAL[3:0]]) track_interval <= access_data[5:0];
            if (global_hit[REG_RESCAN[3:0]])         rescan         <= access_data;
          end else begin
            reg_rdata <= global_data;
          end
          reg_ready    <= 1'b1;
          access_state <= ACCESS_REPLY;
        end

        // Let the master drop its request before the next one is taken
        ACCESS_REPLY: access_state <= ACCESS_IDLE;

        default: access_state <= ACCESS_IDLE;
      endcase
    end
  end

endmodule
