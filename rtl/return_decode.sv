// Return-link decoder

module return_decode (
  input  logic        clk,
  input  logic        rst,

  input  logic        frame_valid,
  input  logic [7:0]  frame_payload,
  input  logic [3:0]  syndrome,
  input  logic        frame_usable,
  input  logic [5:0]  track_interval,

  output logic        gap_start,
  output logic        gap_frame,
  output logic        gap_last,
  output logic        track_overdue,

  output logic        frame_busy,
  output logic        decoded,
  output logic        used,
  output logic        corrected,
  output logic        uncorrectable,
  output logic        suspect,
  output logic        busy_bit,
  output logic        ack_strobe,

  output logic        message_valid,
  output logic [5:0]  message_type,
  output logic [47:0] message_body,
  output logic        message_dropped
);

  import link_pkg::*;

  typedef enum logic [1:0] {
    PARSE_WAIT_IDLE,
    PARSE_READY,
    PARSE_BODY,
    PARSE_CHECK
  } parse_state_t;

  logic [6:0]   scrambled_history;
  logic [7:0]   scrambled;
  logic [7:0]   payload_next;
  logic [7:0]   payload;
  logic         bad;
  logic         suspect_next;
  logic         symbol_ok;
  logic         symbol_idle;
  logic         symbol_crc;
  logic [5:0]   symbol;

  parse_state_t parse_state;
  logic [3:0]   remaining;
  logic [5:0]   crc;
  logic         message_track;
  logic [53:0]  symbol_history;
  logic [5:0]   ignore_count;
  logic         ignored;
  logic         track_crc;
  logic         track_due;
  logic         track_end;
  logic         track_drop;
  logic [15:0]  since_recognised;
  logic [15:0]  since_dropped;
  logic [15:0]  unswept;
  logic         following;
  logic [2:0]   frame_spacing;
  logic [1:0]   frames_passed;

  // Correct the payload and descramble it
  assign bad          = hamming_uncorrectable(syndrome);
  assign scrambled    = frame_payload ^ hamming_flip(syndrome);
  assign payload_next = descramble(scrambled_history, scrambled);

  // Count the ignored frames of a tracking gap
  assign gap_frame = ignore_count != 6'd0;
  assign gap_last  = ignore_count == 6'd1;

  // A crossing moves the offset by one bit inside the gap. Moved down across
  // a word it can pass a frame's slot, and the next frame then comes five
  // cycles after the last; moved up it can take the same frame again one
  // cycle later. Count frames of the line, not strobes, so the gap ends on
  // the same frame. The count that a frame stands for is registered from
  // the spacing of the cycle before.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ignore_count  <= '0;
      gap_start     <= 1'b0;
      frame_spacing <= '0;
      frames_passed <= 2'd1;
    end else begin
      gap_start <= track_end;
      if (frame_valid) begin
        frame_spacing <= 3'd1;
        frames_passed <= 2'd0;
      end else begin
        if (frame_spacing != '1) frame_spacing <= frame_spacing + 3'd1;
        frames_passed <= frame_spacing == 3'd4 ? 2'd2 : frame_spacing == 3'd0 ? 2'd0 : 2'd1;
      end

      if (track_end)
        ignore_count <= 6'(TRACK_IGNORED);
      else if (frame_valid && gap_frame)
        ignore_count <= ignore_count > 6'(frames_passed) ? ignore_count - 6'(frames_passed) : 6'd0;
    end
  end

  // Count line frames in SYNC from the two marks of the TRACK schedule
  // A count with its top bit set stands for no mark and stops there, far
  // beyond twice the longest interval. Leaving SYNC forgets both marks.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      since_recognised <= 16'h8000;
      since_dropped    <= 16'h8000;
      unswept          <= '0;
    end else begin
      if (frame_valid && !frame_usable) begin
        since_recognised <= 16'h8000;
        since_dropped    <= 16'h8000;
        unswept          <= '0;
      end else if (frame_valid) begin
        if (!since_recognised[15]) since_recognised <= since_recognised + 16'(frames_passed);
        if (!since_dropped[15])    since_dropped    <= since_dropped + 16'(frames_passed);
        if (!unswept[15])          unswept          <= unswept + 16'(frames_passed);
      end
      if (track_end) begin
        since_recognised <= '0;
        unswept          <= '0;
      end
      if (track_drop) since_dropped <= '0;
    end
  end

  // Decide a cycle ahead whether the next frame lies on the schedule
  // The next frame adds one to each count, so the counts are compared with
  // I - 1 = {N, 7'h7F} and 2I - 1 = {N, 8'hFF}. A TRACK's CRC frame follows
  // its type frame by one frame, never across a crossing.
  assign following = since_recognised[15:8] <= 8'(track_interval);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      track_due     <= 1'b0;
      track_overdue <= 1'b0;
    end else begin
      if (following)
        track_due <= since_recognised == {3'b0, track_interval, 7'h7F}
                     || since_recognised == {2'b0, track_interval, 8'hFF};
      else
        track_due <= since_dropped == {3'b0, track_interval, 7'h7F}
                     || since_dropped == {2'b0, track_interval, 8'hFF};
      track_overdue <= unswept > {1'b0, 7'(track_interval) + 7'd1, 8'h00};
    end
  end

  // Decode the frame, or skip it inside a gap
  // A frame after an uncorrectable one is suspect, ignored or not. An
  // ignored frame keeps the busy of the frame before it. The symbol's
  // checks are registered with it, so the parser starts from flops. Only an
  // ignored frame can follow another within a cycle, and it leaves the CRC
  // alone, so the CRC compared here is the one that the parser will hold.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scrambled_history <= '0;
      suspect_next      <= 1'b1;
      decoded           <= 1'b0;
      ignored           <= 1'b0;
      used              <= 1'b0;
      corrected         <= 1'b0;
      uncorrectable     <= 1'b0;
      suspect           <= 1'b0;
      symbol_ok         <= 1'b0;
      symbol_idle       <= 1'b1;
      symbol_crc        <= 1'b0;
      payload           <= '0;
      frame_busy        <= 1'b1;
    end else begin
      decoded <= frame_valid;
      if (frame_valid) begin
        scrambled_history <= scrambled[6:0];
        suspect_next      <= bad;
        payload           <= payload_next;
        ignored           <= gap_frame;
        used              <= frame_usable && !gap_frame;
        corrected         <= frame_usable && !gap_frame && syndrome != 4'h0 && !bad;
        uncorrectable     <= frame_usable && !gap_frame && bad;
        suspect           <= frame_usable && !gap_frame && suspect_next && !bad;
        symbol_ok         <= frame_usable && !gap_frame && !bad && !suspect_next;
        symbol_idle       <= payload_next[5:0] == 6'd0;
        symbol_crc        <= payload_next[5:0] == crc;
        if (!gap_frame || !frame_usable)
          frame_busy <= !frame_usable || bad || suspect_next
                        || (scrambled[7] ^ scrambled_history[5] ^ scrambled_history[6]);
      end
    end
  end

  assign symbol     = payload[5:0];
  assign busy_bit   = decoded && symbol_ok && payload[7];
  assign ack_strobe = decoded && symbol_ok && payload[6];

  // Recognise the CRC symbol of a TRACK message on the schedule
  // A TRACK off the schedule may come from a message body that the parser
  // misframed after a dropped frame, and is dropped itself.
  assign track_crc  = decoded && symbol_ok && parse_state == PARSE_CHECK && message_track && symbol_crc;
  assign track_end  = track_crc && track_due;
  assign track_drop = track_crc && !track_due;

`ifndef SYNTHESIS
  // Check the flags registered ahead against the values that they stand for
  logic [15:0] interval_frames;
  logic [15:0] since_check;
  logic        schedule_check;

  assign interval_frames = 16'(128 * (int'(track_interval) + 1));
  assign since_check     = since_recognised <= 2 * interval_frames ? since_recognised : since_dropped;
  assign schedule_check  = since_check == interval_frames || since_check == 2 * interval_frames;

  always @(posedge clk) begin
    if (decoded && used) begin
      if (symbol_idle != (symbol == 6'd0) || parse_state == PARSE_CHECK && symbol_crc != (symbol == crc))
        $error("%m: symbol flags do not match the symbol");
      if (track_crc && track_due != schedule_check)
        $error("%m: TRACK schedule decided ahead differs from the counts");
    end
  end
`endif

  // Keep the last nine symbols, so that the body of a message lies below its
  // CRC symbol in the cycle after the CRC frame
  // The bodies that the readout uses are the low 36, 12 and 48 bits, which
  // hold exactly their symbols, so nothing marks where a message starts.
  always_ff @(posedge clk or posedge rst) begin
    if (rst)          symbol_history <= '0;
    else if (decoded) symbol_history <= {symbol_history[47:0], symbol};
  end

  assign message_body = symbol_history[53:6];

  // Parse the 6-bit message channel
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      parse_state     <= PARSE_WAIT_IDLE;
      remaining       <= '0;
      crc             <= '0;
      message_valid   <= 1'b0;
      message_type    <= '0;
      message_track   <= 1'b0;
      message_dropped <= 1'b0;
    end else begin
      message_valid   <= 1'b0;
      message_dropped <= 1'b0;
      if (decoded && ignored) begin
        parse_state <= PARSE_READY;
      end else if (decoded) begin
        if (!symbol_ok) begin
          if (parse_state == PARSE_BODY || parse_state == PARSE_CHECK) message_dropped <= 1'b1;
          parse_state <= PARSE_WAIT_IDLE;
        end else begin
          case (parse_state)
            PARSE_WAIT_IDLE: begin
              if (symbol_idle) parse_state <= PARSE_READY;
            end

            PARSE_READY: begin
              if (!symbol_idle) begin
                message_type  <= symbol;
                message_track <= symbol == SYM_TRACK;
                crc           <= crc6_symbol(6'd0, symbol);
                parse_state   <= PARSE_BODY;
                case (symbol)
                  SYM_ACK:      remaining <= 4'(ACK_BODY_SYMBOLS);
                  SYM_BUFFER:   remaining <= 4'(BUFFER_BODY_SYMBOLS);
                  SYM_SC_REPLY: remaining <= 4'(SC_REPLY_BODY_SYMBOLS);
                  SYM_TRACK:    parse_state <= PARSE_CHECK;
                  default: begin
                    message_dropped <= 1'b1;
                    parse_state     <= PARSE_WAIT_IDLE;
                  end
                endcase
              end
            end

            PARSE_BODY: begin
              crc          <= crc6_symbol(crc, symbol);
              remaining    <= remaining - 4'd1;
              if (remaining == 4'd1) parse_state <= PARSE_CHECK;
            end

            PARSE_CHECK: begin
              if (!symbol_crc || message_track && !track_end) message_dropped <= 1'b1;
              else if (!message_track)                         message_valid   <= 1'b1;
              parse_state <= PARSE_WAIT_IDLE;
            end

            default: parse_state <= PARSE_WAIT_IDLE;
          endcase
        end
      end
    end
  end

endmodule

// The file list is fixed, so one return link's top shares the decoder file.
// verilator lint_off DECLFILENAME
module return_link_unit #(
  parameter int RECORD_DEPTH  = 512,
  parameter int SCAN_FRAMES   = 4,
  parameter int SETTLE_CYCLES = 12,
  parameter int RESYNC_FRAMES = 4096
) (
  input  logic        clk,
  input  logic        rst,

  input  logic [3:0]  word,
  output logic        delay_load_n,
  output logic        delay_move,
  output logic        delay_direction,

  input  logic        restart,
  input  logic [5:0]  track_interval,

  output logic        busy,
  output logic        in_sync,
  output logic        scanning,

  output logic        ack_pending,
  output logic [31:0] ack_orbit,
  input  logic        ack_take,
  output logic        level_pending,
  output logic [7:0]  level,
  input  logic        level_take,

  output logic        record_valid,
  output logic [1:0]  record_kind,
  output logic [35:0] record_data,
  input  logic        record_take,

  output logic        reply_valid,
  output logic [43:0] reply_data,
  input  logic        reply_take,

  input  logic [15:0] request_level,
  input  logic [3:0]  stat_address,
  output logic [31:0] stat_data
);

  import link_pkg::*;

  localparam int STORED_BITS = $clog2(RECORD_DEPTH) + 1;

  logic        frame_valid;
  logic [7:0]  frame_payload;
  logic [3:0]  syndrome;
  logic        frame_usable;
  logic        gap_start;
  logic        gap_frame;
  logic        gap_last;
  logic        track_overdue;
  logic        zone_above;
  logic [1:0]  align_state;
  logic [3:0]  offset;
  logic [6:0]  parked_tap;
  logic [6:0]  zone_tap;
  logic        sync_lost;
  logic        scan_started;
  logic        probe_started;

  logic        frame_busy;
  logic        decoded;
  logic        used;
  logic        corrected;
  logic        uncorrectable;
  logic        suspect;
  logic        busy_bit;
  logic        ack_strobe;
  logic        message_valid;
  logic [5:0]  message_type;
  logic [47:0] message_body;
  logic        message_dropped;

  logic        ack_write;
  logic [35:0] ack_entry;
  logic        ack_full;
  logic [STORED_BITS-1:0] ack_stored;
  logic        ack_valid;
  logic [35:0] ack_head;
  logic        ack_read;
  logic        buffer_write;
  logic [11:0] buffer_entry;
  logic [15:0] group_count;
  logic [7:0]  group_high;
  logic [7:0]  group_last;
  logic [3:0]  group_flags;
  logic        group_full;
  logic        offer_load;
  logic        reply_write;
  logic [43:0] reply_entry;
  logic        spare_valid;
  logic [43:0] spare_data;
  logic        reply_full;
  logic        record_drop;

  logic [15:0] events;
  logic [2:0]  pending [16];
  logic [31:0] counters [16];
  logic [3:0]  counter_slot;
  logic        clearing;
  logic [31:0] counter_word;
  logic [2:0]  counter_addend;
  logic [3:0]  write_slot;
  logic        counting;

  return_aligner #(
    .SCAN_FRAMES   (SCAN_FRAMES),
    .SETTLE_CYCLES (SETTLE_CYCLES),
    .RESYNC_FRAMES (RESYNC_FRAMES)
  ) aligner (
    .clk             (clk),
    .rst             (rst),
    .word            (word),
    .delay_load_n    (delay_load_n),
    .delay_move      (delay_move),
    .delay_direction (delay_direction),
    .restart         (restart),
    .gap_start       (gap_start),
    .gap_frame       (gap_frame),
    .gap_last        (gap_last),
    .frame_valid     (frame_valid),
    .frame_payload   (frame_payload),
    .syndrome        (syndrome),
    .frame_usable    (frame_usable),
    .align_state     (align_state),
    .scanning        (scanning),
    .zone_above      (zone_above),
    .offset          (offset),
    .parked_tap      (parked_tap),
    .zone_tap        (zone_tap),
    .sync_lost       (sync_lost),
    .scan_started    (scan_started),
    .probe_started   (probe_started)
  );

  return_decode decode (
    .clk             (clk),
    .rst             (rst),
    .frame_valid     (frame_valid),
    .frame_payload   (frame_payload),
    .syndrome        (syndrome),
    .frame_usable    (frame_usable),
    .track_interval  (track_interval),
    .gap_start       (gap_start),
    .gap_frame       (gap_frame),
    .gap_last        (gap_last),
    .track_overdue   (track_overdue),
    .frame_busy      (frame_busy),
    .decoded         (decoded),
    .used            (used),
    .corrected       (corrected),
    .uncorrectable   (uncorrectable),
    .suspect         (suspect),
    .busy_bit        (busy_bit),
    .ack_strobe      (ack_strobe),
    .message_valid   (message_valid),
    .message_type    (message_type),
    .message_body    (message_body),
    .message_dropped (message_dropped)
  );

  assign in_sync = align_state == ALIGN_SYNC;

  // Register busy, so the card's merge of 16 links starts from a flop
  always_ff @(posedge clk or posedge rst) begin
    if (rst) busy <= 1'b1;
    else     busy <= frame_busy || !in_sync || scanning;
  end

  // Hand acknowledges and buffer levels to the report
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_pending   <= 1'b0;
      ack_orbit     <= '0;
      level_pending <= 1'b0;
      level         <= '0;
    end else begin
      if (message_valid && message_type == SYM_ACK) begin
        ack_pending <= 1'b1;
        ack_orbit   <= message_body[35:4];
      end else if (ack_take) begin
        ack_pending <= 1'b0;
      end

      if (message_valid && message_type == SYM_BUFFER) begin
        level_pending <= 1'b1;
        level         <= (level_pending && !level_take && level > message_body[11:4])
                         ? level : message_body[11:4];
      end else if (level_take) begin
        level_pending <= 1'b0;
      end
    end
  end

  // Sort the messages for the Ethernet readout
  // The entries are registered before their buffers, whose block RAM can
  // lie far from the parser.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_write    <= 1'b0;
      buffer_write <= 1'b0;
      reply_write  <= 1'b0;
    end else begin
      ack_write    <= message_valid && message_type == SYM_ACK;
      buffer_write <= message_valid && message_type == SYM_BUFFER;
      reply_write  <= message_valid && message_type == SYM_SC_REPLY;
    end
  end

  always_ff @(posedge clk) begin
    ack_entry    <= message_body[35:0];
    buffer_entry <= message_body[11:0];
    reply_entry  <= {message_body[47:36], message_body[31:0]};
  end

  // Queue ACK records
  link_fifo #(
    .WIDTH  (36),
    .DEPTH  (RECORD_DEPTH),
    .STAGED (1'b1)
  ) acks (
    .clk        (clk),
    .rst        (rst),
    .write      (ack_write),
    .write_data (ack_entry),
    .full       (ack_full),
    .stored     (ack_stored),
    .read_valid (ack_valid),
    .read_data  (ack_head),
    .read       (ack_read)
  );

  // Fold BUFFER records into a group until the group is offered
  // A front-end can send BUFFER messages faster than the link is visited,
  // so they are summed here as the record datagram would sum them. A group
  // holds at most 65,535 records, and a record beyond that is dropped.
  assign offer_load = !record_valid || record_take;
  assign ack_read   = offer_load && ack_valid;
  assign group_full = group_count == '1;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      group_count <= '0;
      group_high  <= '0;
      group_last  <= '0;
      group_flags <= '0;
    end else begin
      if (offer_load && !ack_valid && group_count != '0) begin
        group_count <= buffer_write ? 16'd1 : 16'd0;
        group_high  <= buffer_entry[11:4];
        group_last  <= buffer_entry[11:4];
        group_flags <= buffer_entry[3:0];
      end else if (buffer_write && !group_full) begin
        group_count <= group_count + 16'd1;
        group_last  <= buffer_entry[11:4];
        group_flags <= buffer_entry[3:0];
        if (group_count == '0 || buffer_entry[11:4] > group_high) group_high <= buffer_entry[11:4];
      end
    end
  end

  // Offer one record at a time, ACKs first, held until it is taken
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      record_valid <= 1'b0;
      record_kind  <= '0;
      record_data  <= '0;
    end else if (offer_load) begin
      record_valid <= ack_valid || group_count != '0;
      if (ack_valid) begin
        record_kind <= RECORD_ACK;
        record_data <= ack_head;
      end else begin
        record_kind <= RECORD_BUFFER;
        record_data <= {group_count, group_high, group_last, group_flags};
      end
    end
  end

  // Hold up to two replies apart from the records
  // A front-end that follows the protocol has one reply in flight, and the
  // link is visited every 16 cycles, so a third reply is dropped.
  assign reply_full = reply_valid && spare_valid && !reply_take;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      reply_valid <= 1'b0;
      reply_data  <= '0;
      spare_valid <= 1'b0;
      spare_data  <= '0;
    end else begin
      if (reply_take) begin
        reply_valid <= spare_valid || reply_write;
        reply_data  <= spare_valid ? spare_data : reply_entry;
        spare_valid <= spare_valid && reply_write;
        spare_data  <= reply_entry;
      end else if (reply_write && !reply_valid) begin
        reply_valid <= 1'b1;
        reply_data  <= reply_entry;
      end else if (reply_write && !spare_valid) begin
        spare_valid <= 1'b1;
        spare_data  <= reply_entry;
      end
    end
  end

  assign record_drop = ack_write && ack_full || buffer_write && group_full
                       && !(offer_load && !ack_valid) || reply_write && reply_full;

  // Count link events
  // The eleven counters live in a 16-word LUT RAM. Each event type has a
  // 3-bit count that is added into its word once every 16 cycles, which is
  // enough since no event comes more than once per BX (3 cycles).
  always_comb begin
    events = '0;
    events[COUNT_FRAME]         = decoded && used;
    events[COUNT_CORRECTED]     = decoded && corrected;
    events[COUNT_UNCORRECTABLE] = decoded && uncorrectable;
    events[COUNT_SUSPECT]       = decoded && suspect;
    events[COUNT_SYNC_LOSS]     = sync_lost;
    events[COUNT_BUSY]          = busy_bit;
    events[COUNT_ACK_STROBE]    = ack_strobe;
    events[COUNT_MESSAGE_DROP]  = message_dropped;
    events[COUNT_RECORD_DROP]   = record_drop;
    events[COUNT_SCAN]          = scan_started;
    events[COUNT_PROBE]         = probe_started;
  end

  // Read a word in one cycle and write it back in the next
  // The first pass after reset reads zero, which clears the RAM.
  always_ff @(posedge clk) begin
    counter_word   <= clearing ? 32'd0 : counters[counter_slot];
    counter_addend <= pending[counter_slot];
    write_slot     <= counter_slot;
    if (counting) counters[write_slot] <= counter_word + 32'(counter_addend);
  end

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      counter_slot <= '0;
      clearing     <= 1'b1;
      counting     <= 1'b0;
      for (int k = 0; k < 16; k++) pending[k] <= '0;
    end else begin
      counter_slot <= counter_slot + 4'd1;
      counting     <= 1'b1;
      if (counter_slot == 4'd15) clearing <= 1'b0;
      for (int k = 0; k < 16; k++) begin
        if (4'(k) == counter_slot) pending[k] <= 3'(events[k]);
        else                       pending[k] <= pending[k] + 3'(events[k]);
      end
    end
  end

  // Read one statistic
  always_ff @(posedge clk) begin
    case (stat_address)
      LINK_STATE:         stat_data <= {20'b0, offset, 2'b0, zone_above, in_sync && track_overdue, scanning, 1'b0, align_state};
      LINK_EYE:           stat_data <= {17'b0, zone_tap, 1'b0, parked_tap};
      LINK_RECORD_LEVEL:  stat_data <= 32'(ack_stored) + 32'(ack_valid) + 32'(reply_valid) + 32'(spare_valid);
      LINK_REQUEST_LEVEL: stat_data <= 32'(request_level);
      default:            stat_data <= counters[stat_address];
    endcase
  end

endmodule
