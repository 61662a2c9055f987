// Upstream report framer

module upstream_framer #(
  parameter int SLOTS = 4
) (
  input  logic        clk,
  input  logic        rst,
  input  logic        run,
  input  logic        offset,

  input  logic        bx_strobe,
  input  logic [31:0] orbit,
  input  logic        hbf_start,
  input  logic [7:0]  hbf_length,
  input  logic [1:0]  ack_window,
  input  logic [15:0] link_enable,

  input  logic        payload_strobe,
  input  logic        payload_bc0,
  input  logic        payload_busy,
  input  logic [15:0] busy_links,

  output logic [3:0]  scan_link,
  input  logic        scan_ack_valid,
  input  logic [31:0] scan_ack_orbit,
  input  logic        scan_level_valid,
  input  logic [7:0]  scan_level,

  output logic [3:0]  word,
  output logic        report_sent
);

  import link_pkg::*;

  localparam int SLOT_BITS = $clog2(SLOTS);

  logic                 slot_valid [SLOTS];
  logic [31:0]          slot_orbit [SLOTS];
  logic [31:0]          slot_due   [SLOTS];
  logic [15:0]          slot_ack   [SLOTS];
  logic [15:0]          slot_busy  [SLOTS];
  logic [7:0]           slot_level [SLOTS];
  logic [SLOT_BITS-1:0] newest;
  logic [7:0]           newest_level;
  logic [SLOT_BITS-1:0] opened;
  logic                 open_any;
  logic                 running;
  logic [31:0]          running_end;

  logic [31:0]          orbit_q;
  logic                 hbf_start_q;
  logic [7:0]           hbf_length_q;
  logic                 frame_start;
  logic [SLOTS-1:0]     due_match;
  logic                 due;
  logic [SLOT_BITS-1:0] due_slot;
  logic                 ended_q;

  logic [3:0]           scan_previous;
  logic [3:0]           seen_link;
  logic                 seen_ack;
  logic [31:0]          seen_orbit;
  logic                 seen_level;
  logic [7:0]           seen_value;
  logic [SLOTS-1:0]     ack_match;
  logic [3:0]           ack_link;

  logic                 reporting;
  logic [3:0]           report_count;
  logic [71:0]          report;
  logic [5:0]           report_crc;
  logic [5:0]           symbol;

  logic [7:0]           payload;
  logic                 frame_strobe;
  logic [11:0]          frame;
  logic                 frame_loaded;

  // Hold the fields and comparisons of the BX for the cycle after its strobe
  // The report is due at exactly orbit o + L_hbf + ACK_WINDOW. A slot whose
  // due orbit is skipped by a jump of the orbit number is overwritten when
  // the ring comes round.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      orbit_q      <= '0;
      hbf_start_q  <= 1'b0;
      hbf_length_q <= 8'd1;
      due_match    <= '0;
      ended_q      <= 1'b0;
    end else if (bx_strobe) begin
      orbit_q      <= orbit;
      hbf_start_q  <= hbf_start;
      hbf_length_q <= hbf_length;
      for (int s = 0; s < SLOTS; s++) due_match[s] <= slot_valid[s] && slot_due[s] == orbit;
      ended_q      <= running && orbit == running_end;
    end
  end

  // Find the report due at this BX 0
  always_comb begin
    due      = 1'b0;
    due_slot = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (due_match[s]) begin
        due      = 1'b1;
        due_slot = SLOT_BITS'(s);
      end
    end
  end

  assign frame_start = payload_strobe && payload_bc0;
  assign opened      = open_any ? newest + 1'b1 : newest;

  // Sample one link per cycle
  // The scanned fields arrive a cycle after scan_link, through a flop on
  // the link's side of the die.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      scan_link     <= '0;
      scan_previous <= '0;
      seen_link     <= '0;
      seen_ack      <= 1'b0;
      seen_orbit    <= '0;
      seen_level    <= 1'b0;
      seen_value    <= '0;
    end else begin
      scan_link     <= scan_link + 4'd1;
      scan_previous <= scan_link;
      seen_link     <= scan_previous;
      seen_ack      <= scan_ack_valid;
      seen_orbit    <= scan_ack_orbit;
      seen_level    <= scan_level_valid;
      seen_value    <= scan_level;
    end
  end

  // Match an acknowledge to its slot a cycle before marking it
  // A slot opened in this cycle takes no match, because the match was made
  // against the frame that the slot held before.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      ack_match <= '0;
      ack_link  <= '0;
    end else begin
      ack_link <= seen_link;
      for (int s = 0; s < SLOTS; s++) begin
        ack_match[s] <= seen_ack && link_enable[seen_link] && slot_valid[s] && slot_orbit[s] == seen_orbit
                        && !(frame_start && hbf_start_q && opened == SLOT_BITS'(s));
      end
    end
  end

  // Keep one slot per heartbeat frame until its report leaves
  // Only the newest frame runs, until the next one starts or its length in
  // orbits has passed. Busy links and buffer levels count while it runs,
  // acknowledges until its report leaves at the due BX 0.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      newest       <= '0;
      newest_level <= '0;
      open_any     <= 1'b0;
      running      <= 1'b0;
      running_end  <= '0;
      reporting    <= 1'b0;
      report_count <= '0;
      report       <= '0;
      report_crc   <= '0;
      report_sent  <= 1'b0;
      for (int s = 0; s < SLOTS; s++) begin
        slot_valid[s] <= 1'b0;
        slot_orbit[s] <= '0;
        slot_due[s]   <= '0;
        slot_ack[s]   <= '0;
        slot_busy[s]  <= '0;
        slot_level[s] <= '0;
      end
    end else begin
      report_sent <= 1'b0;

      // Mark acknowledges and buffer levels of enabled links
      // newest_level mirrors slot_level[newest], so the comparison of levels
      // needs no slot select.
      for (int s = 0; s < SLOTS; s++) begin
        if (ack_match[s]) slot_ack[s][ack_link] <= 1'b1;
      end
      if (seen_level && link_enable[seen_link] && running && seen_value > newest_level) begin
        slot_level[newest] <= seen_value;
        newest_level       <= seen_value;
      end

      if (payload_strobe) begin
        // Collect busy links into the running heartbeat frame
        if (running && !(payload_bc0 && (hbf_start_q || ended_q))) begin
          slot_busy[newest] <= slot_busy[newest] | busy_links;
        end

        // Send the report after its type symbol, which this BX 0 carries
        if (frame_start && due) begin
          report       <= {slot_orbit[due_slot], slot_ack[due_slot], slot_busy[due_slot],
                           slot_level[due_slot]};
          report_crc   <= crc6_symbol(6'd0, SYM_REPORT);
          report_count <= 4'd1;
          reporting    <= 1'b1;
          report_sent  <= 1'b1;
          slot_valid[due_slot] <= 1'b0;
        end else if (reporting) begin
          report_count <= report_count + 4'd1;
          if (report_count <= 4'(REPORT_BODY_SYMBOLS)) begin
            report_crc <= crc6_symbol(report_crc, report[71:66]);
            report     <= report << 6;
          end else begin
            reporting <= 1'b0;
          end
        end

        if (frame_start && ended_q) running <= 1'b0;

        // Open a slot, overwriting the oldest when the ring is full
        if (frame_start && hbf_start_q) begin
          newest       <= opened;
          newest_level <= '0;
          open_any     <= 1'b1;
          running      <= 1'b1;
          running_end  <= orbit_q + 32'(hbf_length_q);
          slot_valid[opened] <= 1'b1;
          slot_orbit[opened] <= orbit_q;
          slot_due[opened]   <= orbit_q + 32'(hbf_length_q) + 32'(ack_window);
          slot_ack[opened]   <= '0;
          slot_busy[opened]  <= busy_links;
          slot_level[opened] <= '0;
        end
      end
    end
  end

  // Pick the symbol of this BX
  always_comb begin
    if (frame_start && due)                                symbol = SYM_REPORT;
    else if (!reporting)                                     symbol = 6'd0;
    else if (report_count <= 4'(REPORT_BODY_SYMBOLS))        symbol = report[71:66];
    else                                                     symbol = report_crc;
  end

  // Build the frame
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      payload      <= '0;
      frame_strobe <= 1'b0;
      frame        <= '0;
      frame_loaded <= 1'b0;
    end else begin
      frame_strobe <= payload_strobe;
      frame_loaded <= run && frame_strobe;
      if (payload_strobe) payload <= {payload_busy, payload_bc0, symbol};
      if (!run) begin
        frame <= '0;
      end else if (frame_strobe) begin
        frame <= hamming_encode(scramble(frame[10:4], payload));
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
