// Front-end request queues and link senders

module sc_links #(
  parameter int TICK_CYCLES = 125,
  parameter int TIMER_TICKS = 21
) (
  input  logic        clk,
  input  logic        rst,

  input  logic        fe_req_valid,
  output logic        fe_req_ready,
  input  logic [3:0]  fe_req_link,
  input  logic        fe_req_write,
  input  logic [15:0] fe_req_addr,
  input  logic [31:0] fe_req_data,
  input  logic [15:0] fe_req_tag,

  output logic        fe_done_valid,
  output logic [3:0]  fe_done_link,
  output logic [15:0] fe_done_tag,
  output logic [3:0]  fe_done_status,
  output logic [31:0] fe_done_data,

  input  logic        tx_clk,
  input  logic        tx_rst,

  input  logic        sc_req_open,
  output logic        sc_req_valid,
  input  logic        sc_req_ready,
  output logic [3:0]  sc_req_link,
  output logic [7:0]  sc_req_op,
  output logic [15:0] sc_req_addr,
  output logic [31:0] sc_req_data,
  output logic [7:0]  sc_req_seq,

  input  logic        sc_rep_valid,
  output logic        sc_rep_ready,
  input  logic [3:0]  sc_rep_link,
  input  logic [7:0]  sc_rep_seq,
  input  logic [3:0]  sc_rep_status,
  input  logic [31:0] sc_rep_data,

  output logic [15:0] protocol_error
);

  localparam int LINKS = 16;
  localparam int QUEUE_DEPTH = 256;

  // Sender states
  localparam logic [1:0] DRAIN   = 2'd0;
  localparam logic [1:0] SYNCING = 2'd1;
  localparam logic [1:0] IDLE    = 2'd2;
  localparam logic [1:0] WAIT    = 2'd3;

  // Request status of the register protocol
  localparam logic [3:0] STATUS_OK          = 4'd0;
  localparam logic [3:0] STATUS_TIMEOUT     = 4'd2;
  localparam logic [3:0] STATUS_RESET       = 4'd3;
  localparam logic [3:0] STATUS_UNAVAILABLE = 4'd4;
  localparam logic [3:0] STATUS_REFUSED     = 4'd5;

  // SC_REQUEST operations and SC_REPLY status
  localparam logic [1:0] OP_READ  = 2'd1;
  localparam logic [1:0] OP_WRITE = 2'd2;
  localparam logic [1:0] OP_SYNC  = 2'd3;
  localparam logic [3:0] REPLY_OK      = 4'd0;
  localparam logic [3:0] REPLY_NOSYNC  = 4'd1;
  localparam logic [3:0] REPLY_REFUSED = 4'd2;

  localparam int ENTRY_BITS = 65;
  localparam int SLICES     = (ENTRY_BITS + 3) / 4;

  typedef struct packed {
    logic        write;
    logic [15:0] addr;
    logic [31:0] data;
    logic [15:0] tag;
  } entry_t;

  // Request queues
  // The 16 queues share 4096 words, 256 per link, split into 4-bit slices so
  // that each slice fills one block RAM and no multiplexer follows the RAM
  // outputs. A head is read only from a queue that held the entry when the
  // read was picked, so a read never meets a write to the same word.
  logic [8:0]            write_pointer [LINKS];
  logic [8:0]            read_pointer  [LINKS];
  logic [LINKS-1:0]      full;
  logic                  enqueue;
  logic                  store;
  logic [11:0]           store_address;
  logic [ENTRY_BITS-1:0] store_word;
  logic [11:0]           read_address;
  logic [ENTRY_BITS-1:0] read_word;
  entry_t                head;

  assign fe_req_ready = !rst && !full[fe_req_link];
  assign enqueue      = fe_req_valid && fe_req_ready;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      store         <= 1'b0;
      store_address <= '0;
      store_word    <= '0;
    end else begin
      store         <= enqueue;
      store_address <= {fe_req_link, write_pointer[fe_req_link][7:0]};
      store_word    <= {fe_req_write, fe_req_addr, fe_req_data, fe_req_tag};
    end
  end

  for (genvar k = 0; k < SLICES; k++) begin : slice
    localparam int WIDTH = ENTRY_BITS - 4 * k < 4 ? ENTRY_BITS - 4 * k : 4;

    (* no_rw_check *)
    logic [WIDTH-1:0] memory [LINKS * QUEUE_DEPTH];

    always_ff @(posedge clk) begin
      if (store) memory[store_address] <= store_word[4*k +: WIDTH];
      read_word[4*k +: WIDTH] <= memory[read_address];
    end
  end

  // Crossings to and from the link block
  logic        reply_valid;
  logic        reply_take;
  logic [3:0]  reply_link;
  logic [7:0]  reply_seq;
  logic [3:0]  reply_status;
  logic [31:0] reply_data;
  logic        message_valid;
  // A message that meets a crossing closed by a reset is lost, and the link
  // timer covers it like any other lost message
  // verilator lint_off UNUSEDSIGNAL
  logic        message_ready;
  // verilator lint_on UNUSEDSIGNAL
  logic [3:0]  message_link;
  logic [7:0]  message_seq;
  logic [1:0]  message_op;
  logic [15:0] message_addr;
  logic [31:0] message_data;
  logic [1:0]  crossed_op;

  async_fifo #(
    .WIDTH (62),
    .DEPTH (16)
  ) request_crossing (
    .write_clk   (clk),
    .write_rst   (rst),
    .write_valid (message_valid),
    .write_ready (message_ready),
    .write_data  ({message_link, message_seq, message_op, message_addr, message_data}),
    .read_clk    (tx_clk),
    .read_rst    (tx_rst),
    .read_valid  (sc_req_valid),
    .read_ready  (sc_req_ready),
    .read_data   ({sc_req_link, sc_req_seq, crossed_op, sc_req_addr, sc_req_data})
  );

  assign sc_req_op = 8'(crossed_op);

  async_fifo #(
    .WIDTH (48),
    .DEPTH (16)
  ) reply_crossing (
    .write_clk   (tx_clk),
    .write_rst   (tx_rst),
    .write_valid (sc_rep_valid),
    .write_ready (sc_rep_ready),
    .write_data  ({sc_rep_link, sc_rep_seq, sc_rep_status, sc_rep_data}),
    .read_clk    (clk),
    .read_rst    (rst),
    .read_valid  (reply_valid),
    .read_ready  (reply_take),
    .read_data   ({reply_link, reply_seq, reply_status, reply_data})
  );

  // Follow whether the link block takes messages
  // It closes with every drain and tx reset and opens again once its framers
  // have request slots. A message that falls due while it is closed is not sent and counts
  // as lost, so no message waits in the link block while its timer runs out.
  logic links_open;

  sync_bits #(.WIDTH(1)) open_sync (
    .clk (clk),
    .rst (rst),
    .d   (sc_req_open),
    .q   (links_open)
  );

  // Link timers
  // One prescaler gives a tick every microsecond, and each link counts
  // TIMER_TICKS of them, so its timer runs out 20 to 21 us after it starts.
  logic [$clog2(TICK_CYCLES)-1:0] prescaler;
  logic                           tick;
  logic [4:0]                     timer   [LINKS];
  logic [LINKS-1:0]               expired;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      prescaler <= '0;
      tick      <= 1'b0;
    end else begin
      tick <= prescaler == $bits(prescaler)'(TICK_CYCLES - 1);
      if (prescaler == $bits(prescaler)'(TICK_CYCLES - 1)) prescaler <= '0;
      else                                                  prescaler <= prescaler + 1'b1;
    end
  end

  // Sender state of every link
  logic [1:0]       state   [LINKS];
  logic [7:0]       seq     [LINKS];
  logic [LINKS-1:0] retried;
  logic [LINKS-1:0] queued;
  logic [LINKS-1:0] need;

  // Flag every link that has a send or a time-out to handle
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      need <= '0;
    end else begin
      for (int n = 0; n < LINKS; n++) need[n] <= expired[n] || (state[n] == IDLE && queued[n]);
    end
  end

  // Pick one job at a time
  // Replies from the crossing and the links that the scan offers take turns,
  // and the scan stays on a link until it is served, so a flood of replies
  // cannot hold up the timers. A job takes four cycles (pick, state, decision
  // with head, act). The need flags lag the state, so the decision looks at
  // the state again, and a time-out that falls after the state was taken
  // stays pending unless the act restarts or stops that timer.
  logic [2:0]  stage;
  logic        job_reply;
  logic [3:0]  job_link;
  logic        job_queued;
  logic [7:0]  job_reply_seq;
  logic [3:0]  job_reply_status;
  logic [31:0] job_reply_data;
  logic [1:0]  job_state;
  logic [7:0]  job_seq;
  logic        job_expired;
  logic        job_retried;
  logic [3:0]  scan;
  logic        scan_need;
  logic        scan_move;
  logic        served_reply;
  logic        idle;
  logic        pick_reply;
  logic        pick_service;
  logic [3:0]  pick_link;
  logic        acting;

  assign idle         = stage == '0;
  assign pick_service = idle && scan_need && (!reply_valid || served_reply);
  assign pick_reply   = idle && reply_valid && !pick_service;
  assign pick_link    = pick_reply ? reply_link : scan;
  assign scan_move    = idle && (!scan_need || pick_service);
  assign reply_take   = pick_reply;
  assign acting       = stage[2];

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      stage            <= '0;
      job_reply        <= 1'b0;
      job_link         <= '0;
      job_queued       <= 1'b0;
      job_reply_seq    <= '0;
      job_reply_status <= '0;
      job_reply_data   <= '0;
      job_state        <= DRAIN;
      job_seq          <= '0;
      job_expired      <= 1'b0;
      job_retried      <= 1'b0;
      read_address     <= '0;
      head             <= '0;
      scan             <= '0;
      scan_need        <= 1'b0;
      served_reply     <= 1'b0;
    end else begin
      stage <= {stage[1:0], pick_reply || pick_service};

      if (idle) begin
        job_reply        <= pick_reply;
        job_link         <= pick_link;
        job_queued       <= pick_reply ? queued[reply_link] : queued[scan];
        job_reply_seq    <= reply_seq;
        job_reply_status <= reply_status;
        job_reply_data   <= reply_data;
        read_address     <= pick_reply ? {reply_link, read_pointer[reply_link][7:0]}
                                       : {scan, read_pointer[scan][7:0]};
        if (pick_reply || pick_service) served_reply <= pick_reply;
      end

      // Move the scan and look up the need of the link it offers next
      if (scan_move) scan <= scan + 1'b1;
      scan_need <= need[scan_move ? scan + 1'b1 : scan];

      if (stage[0]) begin
        job_state   <= state[job_link];
        job_seq     <= seq[job_link];
        job_expired <= expired[job_link];
        job_retried <= retried[job_link];
      end

      if (stage[1]) begin
        head <= entry_t'(read_word);
      end
    end
  end

  // Decide the job
  logic        send;
  logic        send_sync;
  logic [7:0]  send_seq;
  logic        complete;
  logic [3:0]  complete_status;
  logic        dequeue;
  logic        advance;
  logic        retry;
  logic [1:0]  next_state;
  logic        restart_timer;
  logic        stop_timer;
  logic        error;

  always_comb begin
    send            = 1'b0;
    send_sync       = 1'b0;
    complete        = 1'b0;
    complete_status = STATUS_OK;
    dequeue         = 1'b0;
    advance         = 1'b0;
    retry           = 1'b0;
    next_state      = job_state;
    restart_timer   = 1'b0;
    stop_timer      = 1'b0;
    error           = 1'b0;

    if (job_reply) begin
      // Replies left from before an eth reset are expected while draining
      case (job_state)
        DRAIN: ;

        SYNCING:
          if (job_reply_seq == job_seq && job_reply_status == REPLY_OK) begin
            next_state = IDLE;
            stop_timer = 1'b1;
            advance    = 1'b1;
          end else begin
            error = 1'b1;
          end

        WAIT:
          if (job_reply_seq != job_seq) begin
            error = 1'b1;
          end else begin
            case (job_reply_status)
              REPLY_OK: begin
                complete   = 1'b1;
                next_state = IDLE;
                stop_timer = 1'b1;
              end
              REPLY_NOSYNC: begin
                complete        = 1'b1;
                complete_status = STATUS_RESET;
                send            = 1'b1;
                send_sync       = 1'b1;
                next_state      = SYNCING;
                restart_timer   = 1'b1;
              end
              REPLY_REFUSED: begin
                complete        = 1'b1;
                complete_status = STATUS_REFUSED;
                next_state      = IDLE;
                stop_timer      = 1'b1;
              end
              default: error = 1'b1;
            endcase
            dequeue = complete;
            advance = complete;
          end

        default: error = 1'b1;
      endcase
    end else if (job_expired) begin
      restart_timer = 1'b1;
      case (job_state)
        DRAIN: begin
          send       = 1'b1;
          send_sync  = 1'b1;
          next_state = SYNCING;
        end

        SYNCING: begin
          send            = 1'b1;
          send_sync       = 1'b1;
          complete        = job_queued;
          complete_status = STATUS_UNAVAILABLE;
          dequeue         = job_queued;
        end

        WAIT:
          if (!job_retried) begin
            send  = 1'b1;
            retry = 1'b1;
          end else begin
            complete        = 1'b1;
            complete_status = STATUS_TIMEOUT;
            dequeue         = 1'b1;
            advance         = 1'b1;
            send            = 1'b1;
            send_sync       = 1'b1;
            next_state      = SYNCING;
          end

        default: begin
          restart_timer = 1'b0;
          stop_timer    = 1'b1;
        end
      endcase
    end else if (job_state == IDLE && job_queued) begin
      send          = 1'b1;
      next_state    = WAIT;
      restart_timer = 1'b1;
    end

    // A SYNC after a give-up takes the next sequence number
    send_seq = job_seq + 8'(advance);
  end

  // Register the decision
  logic        do_send;
  logic        do_sync;
  logic [7:0]  do_seq;
  logic        do_complete;
  logic [3:0]  do_status;
  logic        do_dequeue;
  logic        do_advance;
  logic        do_retry;
  logic [1:0]  do_state;
  logic        do_restart;
  logic        do_stop;
  logic        do_error;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      do_send     <= 1'b0;
      do_sync     <= 1'b0;
      do_seq      <= '0;
      do_complete <= 1'b0;
      do_status   <= '0;
      do_dequeue  <= 1'b0;
      do_advance  <= 1'b0;
      do_retry    <= 1'b0;
      do_state    <= DRAIN;
      do_restart  <= 1'b0;
      do_stop     <= 1'b0;
      do_error    <= 1'b0;
    end else if (stage[1]) begin
      do_send     <= send;
      do_sync     <= send_sync;
      do_seq      <= send_seq;
      do_complete <= complete;
      do_status   <= complete_status;
      do_dequeue  <= dequeue;
      do_advance  <= advance;
      do_retry    <= retry;
      do_state    <= next_state;
      do_restart  <= restart_timer;
      do_stop     <= stop_timer;
      do_error    <= error;
    end
  end

  // Act on the job
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      for (int n = 0; n < LINKS; n++) begin
        state[n]         <= DRAIN;
        seq[n]           <= '0;
        timer[n]         <= 5'(TIMER_TICKS);
        write_pointer[n] <= '0;
        read_pointer[n]  <= '0;
      end
      retried        <= '0;
      expired        <= '0;
      full           <= '0;
      queued         <= '0;
      message_valid  <= 1'b0;
      message_link   <= '0;
      message_seq    <= '0;
      message_op     <= '0;
      message_addr   <= '0;
      message_data   <= '0;
      fe_done_valid  <= 1'b0;
      fe_done_link   <= '0;
      fe_done_tag    <= '0;
      fe_done_status <= '0;
      fe_done_data   <= '0;
      protocol_error <= '0;
    end else begin
      // Count down the timers
      for (int n = 0; n < LINKS; n++) begin
        if (tick && timer[n] != 0) begin
          timer[n] <= timer[n] - 1'b1;
          if (timer[n] == 5'd1) expired[n] <= 1'b1;
        end
      end

      // Move the queue pointers and flag the full queues
      // A queue one short of full becomes full by a write without a read, so
      // the handshake and the act step only select between prepared values.
      for (int n = 0; n < LINKS; n++) begin
        logic       write_n;
        logic       read_n;
        logic [8:0] write_more;
        write_n    = enqueue && fe_req_link == 4'(n);
        read_n     = acting && do_dequeue && job_link == 4'(n);
        write_more = write_pointer[n] + 1'b1;
        if (write_n) write_pointer[n] <= write_more;
        if (read_n)  read_pointer[n]  <= read_pointer[n] + 1'b1;
        if (write_n && !read_n)      full[n] <= (write_more ^ read_pointer[n]) == 9'h100;
        else if (read_n && !write_n) full[n] <= 1'b0;
        if (write_n)     queued[n] <= 1'b1;
        else if (read_n) queued[n] <= read_pointer[n] + 1'b1 != write_pointer[n];
      end

      message_valid  <= 1'b0;
      fe_done_valid  <= 1'b0;
      protocol_error <= '0;

      if (acting) begin
        state[job_link] <= do_state;
        if (do_advance) seq[job_link] <= job_seq + 1'b1;
        if (do_send) retried[job_link] <= do_retry;

        if (do_restart) begin
          timer[job_link]   <= 5'(TIMER_TICKS);
          expired[job_link] <= 1'b0;
        end else if (do_stop) begin
          timer[job_link]   <= '0;
          expired[job_link] <= 1'b0;
        end

        // Send a message
        message_valid <= do_send && links_open;
        message_link  <= job_link;
        message_seq   <= do_seq;
        message_op    <= do_sync ? OP_SYNC : head.write ? OP_WRITE : OP_READ;
        message_addr  <= do_sync ? '0 : head.addr;
        message_data  <= do_sync ? '0 : head.data;

        // Complete the head request
        fe_done_valid  <= do_complete;
        fe_done_link   <= job_link;
        fe_done_tag    <= head.tag;
        fe_done_status <= do_status;
        fe_done_data   <= head.write ? head.data : do_status == STATUS_OK ? job_reply_data : '0;

        protocol_error <= 16'(do_error) << job_link;
      end
    end
  end

endmodule
