// Front-end link framer

// The file list is fixed, so the shared TIMING sender lives with the framer.
// verilator lint_off DECLFILENAME
module timing_sender (
  input  logic        clk,
  input  logic        rst,

  input  logic        bx_strobe,
  input  logic        bc0,
  input  logic [11:0] bunch,
  input  logic        bunch_jump,
  input  logic [31:0] orbit,
  input  logic        hbf_start,
  input  logic        stf_start,
  input  logic [7:0]  hbf_length,
  input  logic [15:0] stf_count,
  input  logic [5:0]  track_interval,

  output logic [1:0]  timing_active,
  output logic [1:0]  timing_symbol [2],
  output logic [1:0]  request_open,
  output logic        length_known
);

  import link_pkg::*;

  logic [71:0] shifter;
  logic [7:0]  crc;
  logic [5:0]  count;
  logic [11:0] previous_bunch;
  logic [12:0] orbit_length;
  logic        seen_bc0;
  logic        length_valid;
  logic        active_next;
  logic [1:0]  symbol_next;

  // Pick the TIMING symbol of the next BX
  always_comb begin
    if (bc0) begin
      active_next = 1'b1;
      symbol_next = 2'b00;
    end else begin
      active_next = count < 6'(MESSAGE_SLOT_BX);
      if (count < 6'(BODY_SYMBOLS))         symbol_next = shifter[71:70];
      else if (count < 6'(MESSAGE_SYMBOLS)) symbol_next = crc[7:6];
      else                                  symbol_next = 2'b00;
    end
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      shifter        <= '0;
      crc            <= '0;
      count          <= 6'(MESSAGE_SLOT_BX);
      previous_bunch <= '0;
      orbit_length   <= '0;
      seen_bc0       <= 1'b0;
      length_valid   <= 1'b0;
    end else if (bx_strobe) begin
      previous_bunch <= bunch;

      if (bc0) begin
        // Measure the orbit that just ended
        // Skip the BX 0 that the count jumps to when the crossing locks. It
        // ends no orbit, and its cut length would hold requests back for most
        // of the next orbit.
        seen_bc0 <= 1'b1;
        if (!bunch_jump) begin
          length_valid <= seen_bc0;
          orbit_length <= 13'(previous_bunch) + 13'd1;
        end

        // Start the TIMING message, whose first symbol is the top of its type
        shifter <= {MSG_TIMING, orbit, hbf_length, stf_count, track_interval, stf_start, hbf_start} << 2;
        crc     <= crc8_symbol(8'h00, 2'b00);
        count   <= 6'd1;
      end else begin
        if (count < 6'(BODY_SYMBOLS)) begin
          crc     <= crc8_symbol(crc, shifter[71:70]);
          shifter <= shifter << 2;
        end else if (count < 6'(MESSAGE_SYMBOLS)) begin
          crc <= crc << 2;
        end
        if (count < 6'(MESSAGE_SLOT_BX)) count <= count + 6'd1;
      end
    end
  end

  assign length_known = length_valid;

  // Register the outputs once for each side of the die
  // Each side's framers take their own copy, which is kept so that synthesis
  // does not merge the two into one flop that drives all sixteen links. Each
  // side also checks on its own that a request and its idle byte end before
  // the next BX 0, so only the bunch number crosses the die before the check.
  // The last bunch that leaves room follows from the measured orbit length a
  // cycle after it changes at BX 0, well before the next strobe uses it.
  for (genvar side = 0; side < 2; side++) begin : copy
    logic        room_possible;
    logic [12:0] room_limit;
    logic        room;

    assign room = length_valid && room_possible && bunch[1:0] == 2'b00 && bunch >= 12'(MESSAGE_SLOT_BX)
                  && 13'(bunch) <= room_limit;

    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        room_possible       <= 1'b0;
        room_limit          <= '0;
        timing_active[side] <= 1'b0;
        timing_symbol[side] <= 2'b00;
        request_open[side]  <= 1'b0;
      end else begin
        room_possible <= orbit_length >= 13'(MESSAGE_SLOT_BX);
        room_limit    <= orbit_length - 13'(MESSAGE_SLOT_BX);
        if (bx_strobe) begin
          timing_active[side] <= active_next;
          timing_symbol[side] <= symbol_next;
          request_open[side]  <= !bc0 && room;
        end
      end
    end
  end

endmodule
// verilator lint_on DECLFILENAME

module link_framer #(
  parameter int QUEUE_DEPTH = 512
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        offset,

  input  logic        bx_strobe,
  input  logic        bc0,
  input  logic        timing_active,
  input  logic [1:0]  timing_symbol,
  input  logic        request_open,

  input  logic        frame_strobe,
  input  logic [11:0] trigger_frame,

  input  logic        request_valid,
  input  logic [63:0] request,
  output logic        request_space,
  output logic [15:0] queue_level,

  output logic [3:0]  word
);

  import link_pkg::*;

  localparam int LEVEL_BITS = $clog2(QUEUE_DEPTH) + 1;

  logic [LEVEL_BITS-1:0] stored;
  logic        head_valid;
  logic [63:0] head;
  logic        pop;

  logic        sending;
  logic [5:0]  count;
  logic [71:0] shifter;
  logic [7:0]  crc;
  logic [1:0]  request_symbol;
  logic [1:0]  symbol;

  logic [11:0] state_part;
  logic [11:0] symbol_part;
  logic [11:0] frame;
  logic        frame_loaded;

  // Queue the requests
  link_fifo #(
    .WIDTH (64),
    .DEPTH (QUEUE_DEPTH)
  ) queue (
    .clk        (clk),
    .rst        (rst),
    .write      (request_valid),
    .write_data (request),
    // Space is tracked with a margin from the stored count instead
    // verilator lint_off PINCONNECTEMPTY
    .full       (),
    // verilator lint_on PINCONNECTEMPTY
    .stored     (stored),
    .read_valid (head_valid),
    .read_data  (head),
    .read       (pop)
  );

  // Keep room for the requests already accepted upstream
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      request_space <= 1'b0;
      queue_level   <= '0;
    end else begin
      request_space <= stored <= LEVEL_BITS'(QUEUE_DEPTH - 5);
      queue_level   <= 16'(stored) + 16'(head_valid);
    end
  end

  // Pick the symbol of this BX
  always_comb begin
    if (!sending)                                  request_symbol = 2'b00;
    else if (count < 6'(BODY_SYMBOLS))             request_symbol = shifter[71:70];
    else if (count < 6'(MESSAGE_SYMBOLS))          request_symbol = crc[7:6];
    else                                           request_symbol = 2'b00;
  end

  assign symbol = timing_active ? timing_symbol : request_symbol;

  // Send SC_REQUEST messages between TIMING messages
  // A request cut short by BX 0 stays at the head of the queue and is sent
  // again, because the receiver drops the cut message.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sending <= 1'b0;
      count   <= '0;
      shifter <= '0;
      crc     <= '0;
      pop     <= 1'b0;
    end else begin
      pop <= 1'b0;
      if (!run) begin
        sending <= 1'b0;
      end else if (bx_strobe) begin
        if (bc0) begin
          sending <= 1'b0;
        end else if (sending) begin
          if (count < 6'(BODY_SYMBOLS)) begin
            crc     <= crc8_symbol(crc, shifter[71:70]);
            shifter <= shifter << 2;
          end else if (count < 6'(MESSAGE_SYMBOLS)) begin
            crc <= crc << 2;
          end
          if (count == 6'(MESSAGE_SLOT_BX - 1)) begin
            sending <= 1'b0;
            pop     <= 1'b1;
          end
          count <= count + 6'd1;
        end else if (request_open && head_valid) begin
          sending <= 1'b1;
          count   <= 6'd1;
          shifter <= {MSG_SC_REQUEST, head} << 2;
          crc     <= crc8_symbol(8'h00, 2'b00);
        end
      end
    end
  end

  // Build the frame from its linear parts
  // The scrambler and the check bits are linear, so the part that depends
  // on BC0 and the trigger index is computed once for all links and this
  // link adds the part from its scrambler state and message symbol.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      state_part   <= '0;
      symbol_part  <= 12'h00F;
      frame        <= '0;
      frame_loaded <= 1'b0;
    end else begin
      frame_loaded <= run && frame_strobe;
      state_part   <= hamming_linear(scramble(frame[10:4], 8'h00));
      if (bx_strobe) begin
        symbol_part <= state_part ^ hamming_encode(scramble(7'h00, {6'b0, symbol}));
      end
      if (!run) begin
        frame <= '0;
      end else if (frame_strobe) begin
        frame <= trigger_frame ^ symbol_part;
      end
    end
  end

  link_gearbox gearbox (
    .clk        (clk),
    .rst        (rst),
    .run        (run),
    .offset     (offset),
    .frame_load (frame_loaded),
    .frame      (frame),
    .word       (word)
  );

endmodule
