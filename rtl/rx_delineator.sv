// Downlink frame delineator

module rx_delineator
  import rx_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [3:0]  word_lane0,
  input  logic [3:0]  word_lane1,
  output logic        slip_request,
  output logic        frame_end,
  output logic        frame_good,
  output logic        frame_in_sync,
  output logic        frame_suspect,
  output logic [19:0] frame_scrambled,
  output logic [6:0]  previous_payload
);

  logic [12:0] history_lane0;
  logic [13:0] history_lane1;
  logic [16:0] stream_lane0;
  logic [17:0] stream_lane1;
  logic [17:0] ahead_lane0;
  logic [17:0] ahead_lane1;
  logic [17:0] word_only_lane0;
  logic [17:0] word_only_lane1;
  logic [3:0]  history_check [RX_WORD_BITS];
  logic [3:0]  window_good;

  rx_state_t  state;
  logic [1:0] offset;
  logic [1:0] bx_phase;
  logic [1:0] stall_count;
  logic [3:0] good_count;
  logic [1:0] bad_count;
  logic [1:0] slips_left;
  logic [3:0] align_timer;
  logic       suspect;
  logic       test;
  logic       good;

  // Keep the last 17 and 18 bits of the lanes, oldest bit first
  assign stream_lane0 = {history_lane0, word_lane0};
  assign stream_lane1 = {history_lane1, word_lane1};

  always_ff @(posedge rx_clk) begin
    history_lane0 <= stream_lane0[12:0];
    history_lane1 <= stream_lane1[13:0];
  end

  // Check the four frames that end in the newest word
  //
  // Offset n is the frame whose last bit is Q(n) of the newest word, so offset 3 is a frame of exactly three words.
  // The check is linear, so the part from the bits that become the history is computed a cycle early and only the
  // newest word is added in the cycle of the check. The history flops load every cycle, which keeps both parts in step.
  assign ahead_lane0     = {stream_lane0[13:0], 4'b0000};
  assign ahead_lane1     = {stream_lane1[13:0], 4'b0000};
  assign word_only_lane0 = {14'b0, word_lane0};
  assign word_only_lane1 = {14'b0, word_lane1};

  always_ff @(posedge rx_clk)
    for (int n = 0; n < RX_WORD_BITS; n++)
      history_check[n] <= frame_check(frame_from_lanes(ahead_lane0[14 - n -: 12], ahead_lane1[14 - n -: 12]));

  always_ff @(posedge rx_clk)
    for (int n = 0; n < RX_WORD_BITS; n++)
      window_good[n] <= (history_check[n]
                         ^ frame_check(frame_from_lanes(word_only_lane0[14 - n -: 12], word_only_lane1[14 - n -: 12])))
                        == 4'hF;

  // Register the aligned payload and the last seven payload bits before it, sent in UI 6 to 9
  always_ff @(posedge rx_clk) begin
    frame_scrambled  <= payload_from_lanes(stream_lane0[11:2], stream_lane1[11:2]);
    previous_payload <= {stream_lane1[17], stream_lane0[16], stream_lane1[16], stream_lane0[15], stream_lane1[15],
                         stream_lane0[14], stream_lane1[14]};
  end

  // Test one offset in the last cycle of every frame
  assign test = bx_phase == 2'(RX_BX_CYCLES - 1);
  assign good = window_good[offset];

  // Run the hunt, presync, alignment and sync states
  //
  // Moving the offset from 3 to 0 puts the frame end in the next word, so the frame counter holds for one cycle.
  // After alignment the frame ends one word earlier than before, which the counter absorbs by holding two cycles.
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      state        <= RX_HUNT;
      offset       <= RX_ALIGNED_OFFSET;
      bx_phase     <= 2'd0;
      stall_count  <= 2'd0;
      good_count   <= 4'd0;
      bad_count    <= 2'd0;
      slips_left   <= 2'd0;
      align_timer  <= 4'd0;
      suspect      <= 1'b0;
      slip_request <= 1'b0;
    end else begin
      slip_request <= 1'b0;

      // Advance the frame counter unless stalled
      if (bx_phase == 2'd0 && stall_count != 2'd0)
        stall_count <= stall_count - 2'd1;
      else
        bx_phase <= test ? 2'd0 : bx_phase + 2'd1;

      // Mark the frame after a bad one in sync
      if (test)
        suspect <= state == RX_SYNC && !good;

      case (state)
        RX_HUNT:
          if (test) begin
            if (good) begin
              state      <= RX_PRESYNC;
              good_count <= 4'd1;
            end else begin
              offset <= offset + 2'd1;
              if (offset == 2'd3)
                stall_count <= 2'd1;
            end
          end

        RX_PRESYNC:
          if (test) begin
            if (!good) begin
              state  <= RX_HUNT;
              offset <= offset + 2'd1;
              if (offset == 2'd3)
                stall_count <= 2'd1;
            end else if (good_count == 4'(RX_PRESYNC_FRAMES - 1)) begin
              if (offset == RX_ALIGNED_OFFSET) begin
                state     <= RX_SYNC;
                bad_count <= 2'd0;
              end else begin
                state       <= RX_ALIGN;
                slips_left  <= slips_to_align(offset);
                align_timer <= 4'd0;
              end
            end else begin
              good_count <= good_count + 4'd1;
            end
          end

        // Slip IDDRX2F and the divider, then wait for the new words to reach the check
        RX_ALIGN:
          if (align_timer != 4'd0) begin
            align_timer <= align_timer - 4'd1;
          end else if (slips_left != 2'd0) begin
            slip_request <= 1'b1;
            slips_left   <= slips_left - 2'd1;
            align_timer  <= (slips_left == 2'd1) ? 4'(RX_SLIP_SETTLE_CYCLES - 1) : 4'(RX_SLIP_SPACING_CYCLES - 1);
          end else begin
            state       <= RX_ALIGN_CHECK;
            offset      <= RX_ALIGNED_OFFSET;
            stall_count <= 2'd2;
          end

        RX_ALIGN_CHECK:
          if (test && stall_count == 2'd0) begin
            if (good) begin
              state     <= RX_SYNC;
              bad_count <= 2'd0;
            end else begin
              state  <= RX_HUNT;
              offset <= offset + 2'd1;
              if (offset == 2'd3)
                stall_count <= 2'd1;
            end
          end

        RX_SYNC:
          if (test) begin
            if (good) begin
              bad_count <= 2'd0;
            end else if (bad_count == 2'(RX_SYNC_LOSS_FRAMES - 1)) begin
              state     <= RX_HUNT;
              bad_count <= 2'd0;
            end else begin
              bad_count <= bad_count + 2'd1;
            end
          end

        default:
          state <= RX_HUNT;
      endcase
    end

  assign frame_end     = test;
  assign frame_good    = good;
  assign frame_in_sync = state == RX_SYNC;
  assign frame_suspect = suspect;

endmodule
