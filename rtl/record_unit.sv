// Record buffers and record datagrams

module record_unit (
  input  logic        clk,
  input  logic        rst,

  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [3:0]  rec_link,
  input  logic [1:0]  rec_type,
  input  logic [35:0] rec_data,
  input  logic        tx_orbit_start,
  input  logic [31:0] tx_orbit,

  input  logic [47:0] monitor_mac,
  input  logic [31:0] monitor_ip,
  input  logic [15:0] monitor_port,

  output logic        record_valid,
  input  logic        record_ready,
  output logic [7:0]  record_data,
  output logic        record_last,
  output logic [47:0] record_dst_mac,
  output logic [31:0] record_dst_ip,
  output logic [15:0] record_dst_port,
  output logic [15:0] record_length,

  output logic        datagram_event,
  output logic [15:0] dropped_records
);

  localparam logic [15:0] MAGIC          = 16'h5452;
  localparam logic [7:0]  VERSION        = 8'd2;
  localparam int          HEADER_BYTES   = 16;
  localparam int          SUMMARY_BYTES  = 16;
  localparam int          DATAGRAM_BYTES = HEADER_BYTES + 16 * SUMMARY_BYTES;
  localparam logic [1:0]  TYPE_ACK       = 2'd1;
  localparam logic [1:0]  TYPE_BUFFER    = 2'd2;

  // Pass orbit marks through the record crossing
  // A mark goes into the crossing in place of a record, so every record
  // handed over before the tx orbit start lands in the earlier orbit.
  logic        mark_pending;
  logic [31:0] mark_orbit;
  logic        crossing_ready;
  logic        crossing_valid;
  logic [42:0] crossing_data;

  always_ff @(posedge tx_clk or posedge tx_rst) begin
    if (tx_rst) begin
      mark_pending <= 1'b0;
      mark_orbit   <= '0;
    end else begin
      if (tx_orbit_start) begin
        mark_pending <= 1'b1;
        mark_orbit   <= tx_orbit;
      end else if (crossing_ready) begin
        mark_pending <= 1'b0;
      end
    end
  end

  assign rec_ready      = crossing_ready && !mark_pending;
  assign crossing_valid = mark_pending || rec_valid;
  assign crossing_data  = mark_pending ? {1'b1, 10'b0, mark_orbit} : {1'b0, rec_link, rec_type, rec_data};

  logic        crossed_valid;
  logic [42:0] crossed;
  logic        entry_valid;
  logic [42:0] entry;

  async_fifo #(
    .WIDTH (43),
    .DEPTH (16)
  ) crossing (
    .write_clk   (tx_clk),
    .write_rst   (tx_rst),
    .write_valid (crossing_valid),
    .write_ready (crossing_ready),
    .write_data  (crossing_data),
    .read_clk    (clk),
    .read_rst    (rst),
    .read_valid  (crossed_valid),
    .read_ready  (1'b1),
    .read_data   (crossed)
  );

  // Register each entry and the monitor settings before they are used
  // An orbit mark opens a bank from flops only, with the settings that the
  // new bank then keeps.
  logic [47:0] open_mac;
  logic [31:0] open_ip;
  logic [15:0] open_port;
  logic        open_enabled;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      entry_valid  <= 1'b0;
      entry        <= '0;
      open_mac     <= '0;
      open_ip      <= '0;
      open_port    <= '0;
      open_enabled <= 1'b0;
    end else begin
      entry_valid  <= crossed_valid;
      entry        <= crossed;
      open_mac     <= monitor_mac;
      open_ip      <= monitor_ip;
      open_port    <= monitor_port;
      open_enabled <= monitor_port != 16'd0;
    end

  // Summaries of the orbit, one per link and bank
  // Each record updates its link's summary in place. A link's valid bit
  // clears when its bank opens, so a summary reads as zero until the first
  // record of that orbit, and the memory itself never needs clearing.
  typedef struct packed {
    logic [15:0] ack_count;
    logic [31:0] first_ack;
    logic [31:0] last_ack;
    logic [3:0]  ack_status;
    logic [15:0] buffer_count;
    logic [7:0]  last_level;
    logic [7:0]  high_level;
    logic [3:0]  buffer_flags;
  } summary_t;

  summary_t    summary [32];
  logic [15:0] summary_valid [2];

  logic        collecting;
  logic        collect_bank;
  logic [15:0] collect_dropped;
  logic [31:0] collect_orbit;
  logic [1:0]  bank_closed;
  logic [31:0] bank_orbit   [2];
  logic [15:0] bank_dropped [2];
  logic [47:0] bank_mac     [2];
  logic [31:0] bank_ip      [2];
  logic [15:0] bank_port    [2];
  logic        entry_mark;
  logic        store;
  logic        free_bank;
  logic        open_bank;
  logic        opening;
  logic        sent;
  logic        send_bank;
  logic [3:0]  entry_link;
  logic [1:0]  entry_type;
  logic [15:0] entry_records;
  logic [16:0] dropped_sum;
  summary_t    current;
  summary_t    updated;

  assign entry_mark = entry[42];
  assign entry_records = entry_type == TYPE_BUFFER ? entry[35:20] : 16'd1;
  assign dropped_sum   = 17'(collect_dropped) + 17'(entry_records);
  assign entry_link = entry[41:38];
  assign entry_type = entry[37:36];
  assign store      = entry_valid && !entry_mark && collecting
                      && (entry_type == TYPE_ACK || entry_type == TYPE_BUFFER);

  // Pick the bank for an orbit that opens now
  // The bank being closed by the same mark is never free, and a bank whose
  // datagram has just gone counts as free.
  always_comb begin
    free_bank = 1'b0;
    open_bank = 1'b0;
    for (int b = 1; b >= 0; b--) begin
      if ((!bank_closed[b] || (sent && send_bank == 1'(b))) && !(collecting && collect_bank == 1'(b))) begin
        free_bank = 1'b1;
        open_bank = 1'(b);
      end
    end
  end

  assign opening = entry_valid && entry_mark && open_enabled && free_bank;

  // Fold each record into its link's summary in three steps
  // The record is registered, its summary read, then updated and written.
  // A record that follows one of the same link by a cycle takes the value
  // being written instead of the memory's, which is one write behind.
  logic        fold_valid;
  logic        fold_bank;
  logic [3:0]  fold_link;
  logic [1:0]  fold_type;
  logic [35:0] fold_data;
  logic        write_valid;
  logic        write_bank;
  logic [3:0]  write_link;
  logic [1:0]  write_type;
  logic [35:0] write_data;
  logic        forward;
  logic        read_valid;
  summary_t    read_raw;
  summary_t    written;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      fold_valid  <= 1'b0;
      fold_bank   <= 1'b0;
      fold_link   <= '0;
      fold_type   <= '0;
      fold_data   <= '0;
      write_valid <= 1'b0;
      write_bank  <= 1'b0;
      write_link  <= '0;
      write_type  <= '0;
      write_data  <= '0;
      forward     <= 1'b0;
      read_valid  <= 1'b0;
      read_raw    <= '0;
      written     <= '0;
    end else begin
      fold_valid  <= store;
      fold_bank   <= collect_bank;
      fold_link   <= entry_link;
      fold_type   <= entry_type;
      fold_data   <= entry[35:0];
      write_valid <= fold_valid;
      write_bank  <= fold_bank;
      write_link  <= fold_link;
      write_type  <= fold_type;
      write_data  <= fold_data;
      forward     <= write_valid && write_bank == fold_bank && write_link == fold_link;
      read_valid  <= summary_valid[fold_bank][fold_link];
      read_raw    <= summary[{fold_bank, fold_link}];
      written     <= updated;
    end

  assign current = forward ? written : read_valid ? read_raw : '0;

  // Add a group of BUFFER records, saturating
  logic [16:0] buffer_sum;

  assign buffer_sum = 17'(current.buffer_count) + 17'(write_data[35:20]);

  always_comb begin
    updated = current;
    if (write_type == TYPE_ACK) begin
      if (current.ack_count == 16'd0)
        updated.first_ack = write_data[35:4];
      if (current.ack_count != '1)
        updated.ack_count = current.ack_count + 1'b1;
      updated.last_ack   = write_data[35:4];
      updated.ack_status = write_data[3:0];
    end else begin
      updated.buffer_count = buffer_sum[16] ? '1 : buffer_sum[15:0];
      updated.last_level   = write_data[11:4];
      updated.buffer_flags = write_data[3:0];
      if (current.buffer_count == 16'd0 || write_data[19:12] > current.high_level)
        updated.high_level = write_data[19:12];
    end
  end

  always_ff @(posedge clk) begin
    if (write_valid) summary[{write_bank, write_link}] <= updated;
  end

  // Collect the records of each orbit
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      collecting      <= 1'b0;
      collect_bank    <= 1'b0;
      collect_dropped <= '0;
      collect_orbit   <= '0;
      bank_closed     <= '0;
      dropped_records <= '0;
      for (int b = 0; b < 2; b++) begin
        summary_valid[b] <= '0;
        bank_orbit[b]    <= '0;
        bank_dropped[b]  <= '0;
        bank_mac[b]      <= '0;
        bank_ip[b]       <= '0;
        bank_port[b]     <= '0;
      end
    end else begin
      dropped_records <= entry_valid && !entry_mark && !store ? entry_records : 16'd0;

      if (sent) bank_closed[send_bank] <= 1'b0;

      if (write_valid)
        summary_valid[write_bank][write_link] <= 1'b1;
      if (!store && entry_valid && !entry_mark && collecting)
        collect_dropped <= dropped_sum[16] ? '1 : dropped_sum[15:0];

      if (entry_valid && entry_mark) begin
        // Close the orbit that ends here
        if (collecting) begin
          bank_closed[collect_bank]  <= 1'b1;
          bank_orbit[collect_bank]   <= collect_orbit;
          bank_dropped[collect_bank] <= collect_dropped;
        end

        // Open the next one, with the monitor host in force at its start
        collecting      <= opening;
        collect_bank    <= open_bank;
        collect_dropped <= '0;
        collect_orbit   <= entry[31:0];
        if (opening) begin
          summary_valid[open_bank] <= '0;
          bank_mac[open_bank]      <= open_mac;
          bank_ip[open_bank]       <= open_ip;
          bank_port[open_bank]     <= open_port;
        end
      end
    end
  end

  // Send the closed banks
  // The header and each summary go through one shift register, most
  // significant byte first. A summary is read and laid out in the cycle
  // its chunk starts, from a bank that no record writes any more.
  logic         sending;
  logic         byte_valid;
  logic         byte_ready;
  logic         byte_last;
  logic [127:0] shifter;
  logic [4:0]   chunk_left;
  logic [4:0]   links_left;
  logic [3:0]   send_link;
  logic [31:0]  datagram_seq;
  logic         start;
  logic         start_bank;
  logic         byte_moved;
  logic         chunk_end;
  summary_t     sent_summary;
  logic [127:0] summary_bytes;

  always_comb begin
    start      = 1'b0;
    start_bank = 1'b0;
    for (int b = 1; b >= 0; b--) begin
      if (bank_closed[b] && !sending) begin
        start      = 1'b1;
        start_bank = 1'(b);
      end
    end
  end

  assign byte_moved = byte_valid && byte_ready;
  assign chunk_end  = byte_moved && chunk_left == 5'd1;
  assign sent       = byte_moved && byte_last;

  // Lay out one summary
  logic     sent_valid;
  summary_t sent_raw;

  always_ff @(posedge clk) begin
    sent_valid <= summary_valid[send_bank][send_link];
    sent_raw   <= summary[{send_bank, send_link}];
  end

  assign sent_summary = sent_valid ? sent_raw : '0;

  assign summary_bytes = {4'd0, send_link, sent_summary.ack_status, sent_summary.buffer_flags,
                          sent_summary.ack_count, sent_summary.first_ack, sent_summary.last_ack,
                          sent_summary.buffer_count, sent_summary.last_level, sent_summary.high_level};

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      sending         <= 1'b0;
      send_bank       <= 1'b0;
      shifter         <= '0;
      chunk_left      <= '0;
      links_left      <= '0;
      send_link       <= '0;
      datagram_seq    <= '0;
      byte_valid      <= 1'b0;
      byte_last       <= 1'b0;
      record_dst_mac  <= '0;
      record_dst_ip   <= '0;
      record_dst_port <= '0;
      record_length   <= '0;
      datagram_event  <= 1'b0;
    end else begin
      datagram_event <= sent;

      if (start) begin
        sending         <= 1'b1;
        send_bank       <= start_bank;
        shifter         <= {MAGIC, VERSION, 8'd0, bank_orbit[start_bank], 16'd16,
                            bank_dropped[start_bank], datagram_seq};
        chunk_left      <= 5'(HEADER_BYTES);
        links_left      <= 5'd16;
        send_link       <= '0;
        byte_valid      <= 1'b1;
        byte_last       <= 1'b0;
        record_dst_mac  <= bank_mac[start_bank];
        record_dst_ip   <= bank_ip[start_bank];
        record_dst_port <= bank_port[start_bank];
        record_length   <= 16'(DATAGRAM_BYTES);
      end else if (byte_moved) begin
        shifter     <= shifter << 8;
        chunk_left  <= chunk_left - 1'b1;
        byte_last   <= chunk_left == 5'd2 && links_left == 5'd0;

        // The summary of send_link was read one cycle after send_link moved
        // on, which the header's 16 bytes and each summary's 16 cover.
        if (chunk_end) begin
          if (links_left == 5'd0) begin
            sending      <= 1'b0;
            byte_valid   <= 1'b0;
            datagram_seq <= datagram_seq + 1'b1;
          end else begin
            shifter    <= summary_bytes;
            chunk_left <= 5'(SUMMARY_BYTES);
            links_left <= links_left - 1'b1;
            send_link  <= send_link + 1'b1;
          end
        end
      end
    end
  end

  // Pass the bytes through a register slice
  // The transmitter's ready is a chain through the IP and MAC state, and
  // the slice keeps it out of the bank and shifter logic here.
  register_slice #(.WIDTH(9)) byte_slice (
    .clk       (clk),
    .rst       (rst),
    .in_valid  (byte_valid),
    .in_ready  (byte_ready),
    .in_data   ({byte_last, shifter[127:120]}),
    .out_valid (record_valid),
    .out_ready (record_ready),
    .out_data  ({record_last, record_data})
  );

endmodule
