// Downlink decode, slot channel and counters

module rx_decode
  import rx_pkg::*;
(
  input  logic        rx_clk,
  input  logic        rx_rst,

  input  logic        frame_end,
  input  logic        frame_good,
  input  logic        frame_in_sync,
  input  logic        frame_suspect,
  input  logic [19:0] frame_scrambled,
  input  logic [6:0]  previous_payload,

  input  logic [3:0]  slot_number,
  input  logic [11:0] orbit_length,
  input  logic [7:0]  hbf_length_default,
  input  logic [15:0] hbf_per_stf_default,

  output logic        rx_bx_strobe,
  output logic [15:0] rx_code,
  output logic [11:0] rx_bunch,
  output logic [31:0] rx_orbit,
  output logic        rx_hbf_start,
  output logic        rx_stf_start,
  output logic [7:0]  rx_hbf_length,
  output logic [15:0] rx_stf_count,
  output logic        rx_sync,

  output logic        rx_command_valid,
  output logic [7:0]  rx_command,
  output logic [15:0] rx_command_argument,

  output logic [31:0] crc_error_count,
  output logic [31:0] suspect_count,
  output logic [31:0] multi_hot_count,
  output logic [31:0] orbit_mismatch_count,
  output logic [31:0] hb_mismatch_count
);

  logic [19:0] payload;
  logic [15:0] code_stage;
  logic [3:0]  slot_stage;
  logic [3:0]  group_any;
  logic [3:0]  group_multiple;
  logic        orbit_code_stage;
  logic        hb_code_stage;
  logic        end_stage;
  logic        sync_stage;
  logic        valid_stage;
  logic        crc_error_stage;
  logic        suspect_stage;
  logic        multiple;
  logic        code_valid;
  logic        bx0_code;

  // Descramble and classify the code
  assign payload = descramble(frame_scrambled, previous_payload);

  always_ff @(posedge rx_clk) begin
    code_stage       <= payload[19:4];
    slot_stage       <= payload[3:0];
    orbit_code_stage <= payload[19:4] == 16'(1 << CODE_ORBIT);
    hb_code_stage    <= payload[19:4] == 16'(1 << CODE_HB);
    for (int g = 0; g < 4; g++) begin
      group_any[g]      <= |payload[4 + 4 * g +: 4];
      group_multiple[g] <= $countones(payload[4 + 4 * g +: 4]) > 1;
    end
  end

  // Grade the frame
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      end_stage       <= 1'b0;
      sync_stage      <= 1'b0;
      valid_stage     <= 1'b0;
      crc_error_stage <= 1'b0;
      suspect_stage   <= 1'b0;
    end else begin
      end_stage       <= frame_end;
      sync_stage      <= frame_in_sync;
      valid_stage     <= frame_end && frame_in_sync && frame_good && !frame_suspect;
      crc_error_stage <= frame_end && frame_in_sync && !frame_good;
      suspect_stage   <= frame_end && frame_in_sync && frame_good && frame_suspect;
    end

  assign multiple   = $countones(group_any) > 1 || |group_multiple;
  assign code_valid = valid_stage && !multiple;
  assign bx0_code   = valid_stage && (orbit_code_stage || hb_code_stage);

  logic        apply_slot;
  logic        start_slot;

  logic [11:0] length_minus_one;
  logic [11:0] half_length_minus_one;
  logic [11:0] bunch_plus_one;
  logic        bunch_last;
  logic        bunch_early;
  logic [31:0] orbit_plus_one;
  logic        orbit_locked;
  logic        orbit_known;
  logic        orbit_advance;
  logic        new_orbit;
  logic [15:0] code_out;

  logic        settings_received;
  logic [31:0] current_e;
  logic [31:0] current_e_minus_one;
  logic [7:0]  current_l;
  logic [7:0]  current_l_minus_one;
  logic [15:0] current_n;
  logic [15:0] current_n_minus_one;
  logic        pending_valid;
  logic [31:0] pending_e;
  logic [31:0] pending_e_minus_one;
  logic [7:0]  pending_l;
  logic [7:0]  pending_l_minus_one;
  logic [15:0] pending_n;
  logic [15:0] pending_n_minus_one;

  logic        tracking_started;
  logic [7:0]  hbf_phase;
  logic [15:0] stf_phase;
  logic [7:0]  hbf_phase_plus_one;
  logic [15:0] stf_phase_plus_one;
  logic        hbf_wrap;
  logic        stf_wrap;
  logic        pending_hit;
  logic        start_hit;

  logic [7:0]  default_l;
  logic [15:0] default_n;
  logic [7:0]  default_l_minus_one;
  logic [15:0] default_n_minus_one;
  logic        default_changed;

  logic        recompute;
  logic        hb_check_pending;
  logic        hb_check_code;
  logic        hb_mismatch_event;
  logic        orbit_mismatch_event;

  typedef enum logic [1:0] {
    ENGINE_IDLE,
    ENGINE_HBF,
    ENGINE_STF,
    ENGINE_DONE
  } engine_state_t;

  engine_state_t engine_state;
  logic [31:0]   engine_dividend;
  logic [15:0]   engine_remainder;
  logic [15:0]   engine_divisor;
  logic [15:0]   engine_stf_divisor;
  logic [4:0]    engine_step;
  logic          engine_negative;
  logic [7:0]    engine_hbf_result;
  logic [16:0]   engine_partial;
  logic          engine_fits;
  logic [15:0]   engine_difference;

  typedef enum logic [1:0] {
    MESSAGE_IDLE,
    MESSAGE_COMPARE,
    MESSAGE_ARMED
  } message_state_t;

  message_state_t message_state;
  logic [7:0]     message_type;
  logic [55:0]    message_body;
  logic           message_orbit_changed;
  logic [31:0]    message_e_minus_one;
  logic [7:0]     message_l_minus_one;
  logic [15:0]    message_n_minus_one;
  logic           message_orbit_equal;
  logic           message_e_passed;
  logic           message_same;
  logic           message_pending_passed;
  logic           message_done;
  logic [7:0]     parsed_type;
  logic [55:0]    parsed_body;

  // Mark the cycles after a strobe
  //
  // Bunch, orbit and tracking registers change only on the strobe edge and on the apply edge after it. Values derived
  // from them settle one cycle later, and frames end at least three cycles apart, so every use sees settled values.
  // The spacing is asserted below.
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      apply_slot <= 1'b0;
      start_slot <= 1'b0;
    end else begin
      apply_slot <= end_stage;
      start_slot <= apply_slot;
    end

  // Derive the compare and increment values
  always_ff @(posedge rx_clk) begin
    length_minus_one      <= orbit_length - 12'd1;
    half_length_minus_one <= {1'b0, orbit_length[11:1]} - 12'd1;
    bunch_plus_one        <= rx_bunch + 12'd1;
    bunch_last            <= rx_bunch == length_minus_one;
    bunch_early           <= rx_bunch < half_length_minus_one;
    orbit_plus_one        <= rx_orbit + 32'd1;
    pending_hit           <= rx_orbit == pending_e_minus_one;
    start_hit             <= rx_orbit == current_e_minus_one;
    hbf_phase_plus_one    <= hbf_phase + 8'd1;
    stf_phase_plus_one    <= stf_phase + 16'd1;
    hbf_wrap              <= hbf_phase == current_l_minus_one;
    stf_wrap              <= stf_phase == current_n_minus_one;
    default_l             <= (hbf_length_default == 8'd0) ? 8'd1 : hbf_length_default;
    default_n             <= (hbf_per_stf_default == 16'd0) ? 16'd1 : hbf_per_stf_default;
    default_l_minus_one   <= default_l - 8'd1;
    default_n_minus_one   <= default_n - 16'd1;
    default_changed       <= !settings_received && (default_l != current_l || default_n != current_n);
  end

  // Decide the orbit boundary of this BX
  //
  // A BX 0 code resets the bunch counter. It starts a new orbit unless the counter is in the first half of the
  // orbit, where the counter has already wrapped for this orbit.
  assign new_orbit     = bx0_code || bunch_last;
  assign orbit_advance = end_stage && (bx0_code ? !bunch_early : bunch_last);
  assign code_out      = code_valid ? code_stage : 16'h0000;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_bx_strobe <= 1'b0;
      rx_sync      <= 1'b0;
      rx_code      <= 16'h0000;
      rx_bunch     <= 12'd0;
      orbit_locked <= 1'b0;
    end else begin
      rx_bx_strobe <= end_stage;
      if (end_stage) begin
        rx_sync  <= sync_stage;
        rx_code  <= code_out;
        rx_bunch <= new_orbit ? 12'd0 : bunch_plus_one;
        if (bx0_code)
          orbit_locked <= 1'b1;
      end
    end

  // Update orbit, settings and heartbeat-frame phases
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_orbit             <= 32'd0;
      orbit_known          <= 1'b0;
      settings_received    <= 1'b0;
      current_e            <= 32'd0;
      current_e_minus_one  <= 32'hffff_ffff;
      current_l            <= 8'd1;
      current_l_minus_one  <= 8'd0;
      current_n            <= 16'd256;
      current_n_minus_one  <= 16'd255;
      pending_valid        <= 1'b0;
      pending_e            <= 32'd0;
      pending_e_minus_one  <= 32'hffff_ffff;
      pending_l            <= 8'd1;
      pending_l_minus_one  <= 8'd0;
      pending_n            <= 16'd1;
      pending_n_minus_one  <= 16'd0;
      tracking_started     <= 1'b1;
      hbf_phase            <= 8'd0;
      stf_phase            <= 16'd0;
      rx_hbf_start         <= 1'b1;
      rx_stf_start         <= 1'b1;
      recompute            <= 1'b0;
      message_state        <= MESSAGE_IDLE;
      message_type         <= 8'h00;
      message_body         <= 56'd0;
      message_orbit_changed <= 1'b0;
      orbit_mismatch_event <= 1'b0;
      rx_command_valid     <= 1'b0;
      rx_command           <= 8'h00;
      rx_command_argument  <= 16'h0000;
    end else begin
      orbit_mismatch_event <= 1'b0;
      rx_command_valid     <= 1'b0;

      // Start a new orbit on the strobe edge
      if (orbit_advance) begin
        rx_orbit <= orbit_plus_one;
        if (engine_state != ENGINE_IDLE)
          recompute <= 1'b1;

        if (pending_valid && pending_hit) begin
          settings_received   <= 1'b1;
          current_e           <= pending_e;
          current_e_minus_one <= pending_e_minus_one;
          current_l           <= pending_l;
          current_l_minus_one <= pending_l_minus_one;
          current_n           <= pending_n;
          current_n_minus_one <= pending_n_minus_one;
          pending_valid       <= 1'b0;
          tracking_started    <= 1'b1;
          hbf_phase           <= 8'd0;
          stf_phase           <= 16'd0;
          rx_hbf_start        <= 1'b1;
          rx_stf_start        <= 1'b1;
        end else if (tracking_started) begin
          hbf_phase    <= hbf_wrap ? 8'd0 : hbf_phase_plus_one;
          if (hbf_wrap)
            stf_phase <= stf_wrap ? 16'd0 : stf_phase_plus_one;
          rx_hbf_start <= hbf_wrap;
          rx_stf_start <= hbf_wrap && stf_wrap;
        end else if (start_hit) begin
          tracking_started <= 1'b1;
          hbf_phase        <= 8'd0;
          stf_phase        <= 16'd0;
          rx_hbf_start     <= 1'b1;
          rx_stf_start     <= 1'b1;
        end else begin
          rx_hbf_start <= 1'b0;
          rx_stf_start <= 1'b0;
        end
      end

      // Take a parsed message and compare it against the current state
      if (message_done) begin
        message_state         <= MESSAGE_COMPARE;
        message_type          <= parsed_type;
        message_body          <= parsed_body;
        message_orbit_changed <= 1'b0;
      end else if (message_state == MESSAGE_COMPARE) begin
        message_state <= MESSAGE_ARMED;
      end

      // Drop an orbit number that straddles a new orbit and compare settings again
      if (orbit_advance && message_state != MESSAGE_IDLE && !message_done) begin
        if (message_type == MESSAGE_ORBIT_NUMBER)
          message_orbit_changed <= 1'b1;
        message_state <= MESSAGE_COMPARE;
      end

      // Apply a message or a register default on the edge after the strobe
      if (apply_slot && message_state == MESSAGE_ARMED) begin
        message_state <= MESSAGE_IDLE;
        case (message_type)
          MESSAGE_ORBIT_NUMBER:
            if (!message_orbit_changed) begin
              orbit_known <= 1'b1;
              if (!message_orbit_equal) begin
                rx_orbit             <= message_body[31:0];
                recompute            <= 1'b1;
                orbit_mismatch_event <= orbit_known;
              end
              if (pending_valid && message_pending_passed) begin
                settings_received   <= 1'b1;
                current_e           <= pending_e;
                current_e_minus_one <= pending_e_minus_one;
                current_l           <= pending_l;
                current_l_minus_one <= pending_l_minus_one;
                current_n           <= pending_n;
                current_n_minus_one <= pending_n_minus_one;
                pending_valid       <= 1'b0;
                recompute           <= 1'b1;
              end
            end

          // Settings equal to those in force are written again unchanged, so only the recompute waits for the
          // comparison. This keeps message_same out of the select of the current settings.
          MESSAGE_TIMING_SETTINGS:
            if (message_e_passed) begin
              settings_received   <= 1'b1;
              current_e           <= message_body[55:24];
              current_e_minus_one <= message_e_minus_one;
              current_l           <= message_body[23:16];
              current_l_minus_one <= message_l_minus_one;
              current_n           <= message_body[15:0];
              current_n_minus_one <= message_n_minus_one;
              if (!message_same)
                recompute <= 1'b1;
            end else begin
              pending_valid       <= 1'b1;
              pending_e           <= message_body[55:24];
              pending_e_minus_one <= message_e_minus_one;
              pending_l           <= message_body[23:16];
              pending_l_minus_one <= message_l_minus_one;
              pending_n           <= message_body[15:0];
              pending_n_minus_one <= message_n_minus_one;
            end

          MESSAGE_COMMAND: begin
            rx_command_valid    <= 1'b1;
            rx_command          <= message_body[23:16];
            rx_command_argument <= message_body[15:0];
          end

          default: ;
        endcase
      end else if (apply_slot && default_changed && message_state == MESSAGE_IDLE) begin
        current_e           <= 32'd0;
        current_e_minus_one <= 32'hffff_ffff;
        current_l           <= default_l;
        current_l_minus_one <= default_l_minus_one;
        current_n           <= default_n;
        current_n_minus_one <= default_n_minus_one;
        recompute           <= 1'b1;
      end

      // Hand the request to the engine, or take its result
      if (start_slot && recompute)
        recompute <= 1'b0;

      if (apply_slot && engine_state == ENGINE_DONE && !recompute) begin
        tracking_started <= !engine_negative;
        hbf_phase        <= engine_negative ? 8'd0 : engine_hbf_result;
        stf_phase        <= engine_negative ? 16'd0 : engine_remainder;
        rx_hbf_start     <= !engine_negative && engine_hbf_result == 8'd0;
        rx_stf_start     <= !engine_negative && engine_hbf_result == 8'd0 && engine_remainder == 16'd0;
      end
    end

  assign rx_hbf_length = current_l;
  assign rx_stf_count  = current_n;

  // Precompute the message compares one cycle before they are armed
  always_ff @(posedge rx_clk) begin
    message_e_minus_one    <= message_body[55:24] - 32'd1;
    message_l_minus_one    <= message_body[23:16] - 8'd1;
    message_n_minus_one    <= message_body[15:0] - 16'd1;
    message_orbit_equal    <= message_body[31:0] == rx_orbit;
    message_e_passed       <= message_body[55:24] <= rx_orbit;
    message_same           <= message_body[55:24] == current_e && message_body[23:16] == current_l
                              && message_body[15:0] == current_n;
    message_pending_passed <= pending_e <= message_body[31:0];
  end

  // Divide (orbit - E) by L, then the quotient by N
  //
  // Restoring division gives one quotient bit per cycle. A run takes 65 cycles and the shortest orbit lasts 1,632, so
  // a run restarted by a new orbit ends before the next one, which is asserted below.
  assign engine_partial    = {engine_remainder, engine_dividend[31]};
  assign engine_fits       = engine_partial >= {1'b0, engine_divisor};
  assign engine_difference = engine_partial[15:0] - engine_divisor;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      engine_state       <= ENGINE_IDLE;
      engine_dividend    <= 32'd0;
      engine_remainder   <= 16'd0;
      engine_divisor     <= 16'd1;
      engine_stf_divisor <= 16'd1;
      engine_step        <= 5'd0;
      engine_negative    <= 1'b0;
      engine_hbf_result  <= 8'd0;
    end else if (start_slot && recompute) begin
      {engine_negative, engine_dividend} <= {1'b0, rx_orbit} - {1'b0, current_e};
      engine_remainder   <= 16'd0;
      engine_divisor     <= {8'd0, current_l};
      engine_stf_divisor <= current_n;
      engine_step        <= 5'd31;
      engine_state       <= ENGINE_HBF;
    end else begin
      case (engine_state)
        ENGINE_HBF, ENGINE_STF: begin
          engine_dividend  <= {engine_dividend[30:0], engine_fits};
          engine_remainder <= engine_fits ? engine_difference : engine_partial[15:0];
          engine_step      <= engine_step - 5'd1;
          if (engine_step == 5'd0) begin
            if (engine_state == ENGINE_HBF) begin
              engine_hbf_result <= engine_fits ? engine_difference[7:0] : engine_partial[7:0];
              engine_remainder  <= 16'd0;
              engine_divisor    <= engine_stf_divisor;
              engine_state      <= ENGINE_STF;
            end else begin
              engine_state <= ENGINE_DONE;
            end
          end
        end

        ENGINE_DONE:
          if (apply_slot)
            engine_state <= ENGINE_IDLE;

        default: ;
      endcase
    end

  // Compare a received ORBIT or HB code with the computed boundary once the phases are exact
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      hb_check_pending  <= 1'b0;
      hb_check_code     <= 1'b0;
      hb_mismatch_event <= 1'b0;
    end else begin
      hb_mismatch_event <= 1'b0;
      if (end_stage && bx0_code) begin
        hb_check_pending <= 1'b1;
        hb_check_code    <= hb_code_stage;
      end else if (hb_check_pending && engine_state == ENGINE_IDLE && !recompute) begin
        hb_check_pending  <= 1'b0;
        hb_mismatch_event <= orbit_known && (hb_check_code != rx_hbf_start);
      end
    end

  typedef enum logic [1:0] {
    PARSE_WAIT_IDLE,
    PARSE_READY,
    PARSE_BODY,
    PARSE_CHECK
  } parse_state_t;

  logic [3:0]   nibble;
  logic         nibble_ok;
  logic         nibble_new_orbit;
  logic         high_pending;
  logic [3:0]   high_nibble;
  logic         high_ok;
  logic         byte_valid;
  logic         byte_ok;
  logic         byte_orbit_start;
  logic [7:0]   byte_value;
  parse_state_t parse_state;
  logic [2:0]   parse_remaining;
  logic [7:0]   parse_crc;

  // Hold the slot nibble of the strobed BX, without the slot index
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      nibble           <= 4'h0;
      nibble_ok        <= 1'b0;
      nibble_new_orbit <= 1'b0;
    end else if (end_stage) begin
      nibble           <= slot_stage ^ slot_number;
      nibble_ok        <= valid_stage;
      nibble_new_orbit <= new_orbit;
    end

  // Pair the nibbles of the own slot into bytes, restarting at BX 0
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      high_pending     <= 1'b0;
      high_nibble      <= 4'h0;
      high_ok          <= 1'b0;
      byte_valid       <= 1'b0;
      byte_ok          <= 1'b0;
      byte_orbit_start <= 1'b0;
      byte_value       <= 8'h00;
    end else begin
      byte_valid       <= 1'b0;
      byte_orbit_start <= 1'b0;
      if (apply_slot && orbit_locked) begin
        byte_orbit_start <= nibble_new_orbit;
        if (rx_bunch[3:0] == slot_number) begin
          if (high_pending && !nibble_new_orbit) begin
            high_pending <= 1'b0;
            byte_valid   <= 1'b1;
            byte_ok      <= high_ok && nibble_ok;
            byte_value   <= {high_nibble, nibble};
          end else begin
            high_pending <= 1'b1;
            high_nibble  <= nibble;
            high_ok      <= nibble_ok;
          end
        end else if (nibble_new_orbit) begin
          high_pending <= 1'b0;
        end
      end
    end

  // Parse type, body and CRC-8 of each message
  //
  // BX 0 drops a message in progress and makes the parser ready for a type byte. No byte completes in the BX 0 slot,
  // so the restart never meets a byte.
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      parse_state     <= PARSE_WAIT_IDLE;
      parse_remaining <= 3'd0;
      parse_crc       <= 8'h00;
      parsed_type     <= 8'h00;
      parsed_body     <= 56'd0;
      message_done    <= 1'b0;
    end else begin
      message_done <= 1'b0;

      if (byte_orbit_start) begin
        parse_state <= PARSE_READY;
      end else if (byte_valid) begin
        if (!byte_ok) begin
          parse_state <= PARSE_WAIT_IDLE;
        end else begin
          case (parse_state)
            PARSE_WAIT_IDLE:
              if (byte_value == 8'h00)
                parse_state <= PARSE_READY;

            PARSE_READY:
              if (byte_value != 8'h00) begin
                if (message_body_bytes(byte_value) == 3'd0) begin
                  parse_state <= PARSE_WAIT_IDLE;
                end else begin
                  parse_state     <= PARSE_BODY;
                  parse_remaining <= message_body_bytes(byte_value) - 3'd1;
                  parse_crc       <= crc8_update(8'h00, byte_value);
                  parsed_type     <= byte_value;
                end
              end

            PARSE_BODY: begin
              parsed_body     <= {parsed_body[47:0], byte_value};
              parse_crc       <= crc8_update(parse_crc, byte_value);
              parse_remaining <= parse_remaining - 3'd1;
              if (parse_remaining == 3'd0)
                parse_state <= PARSE_CHECK;
            end

            PARSE_CHECK: begin
              parse_state  <= PARSE_WAIT_IDLE;
              message_done <= byte_value == parse_crc && (parsed_type != MESSAGE_TIMING_SETTINGS
                              || (parsed_body[23:16] != 8'd0 && parsed_body[15:0] != 16'd0));
            end

            default:
              parse_state <= PARSE_WAIT_IDLE;
          endcase
        end
      end
    end

  logic [4:0]  count_event;
  logic [31:0] count [5];

  // Collect the counted events
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst)
      count_event <= 5'd0;
    else
      count_event <= {hb_mismatch_event, orbit_mismatch_event, end_stage && valid_stage && multiple, suspect_stage,
                      crc_error_stage};

  // Count each event, saturating at all ones
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      for (int i = 0; i < 5; i++)
        count[i] <= 32'd0;
    end else begin
      for (int i = 0; i < 5; i++)
        if (count_event[i] && count[i] != 32'hffff_ffff)
          count[i] <= count[i] + 32'd1;
    end

  assign crc_error_count      = count[0];
  assign suspect_count        = count[1];
  assign multi_hot_count      = count[2];
  assign orbit_mismatch_count = count[3];
  assign hb_mismatch_count    = count[4];

`ifndef SYNTHESIS
  logic [1:0] cycles_since_end;
  logic       engine_restarted_by_orbit;

  // Check the strobe spacing the derived registers rely on
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      cycles_since_end <= 2'd3;
    end else begin
      if (frame_end)
        assert (cycles_since_end >= 2'd2)
          else $error("rx_decode: frame ends %0d cycles apart", cycles_since_end + 1);
      if (frame_end)
        cycles_since_end <= 2'd0;
      else if (cycles_since_end != 2'd3)
        cycles_since_end <= cycles_since_end + 2'd1;
    end

  // Check the orbit length at every orbit start
  always_ff @(posedge rx_clk)
    if (orbit_advance)
      assert (orbit_length >= 12'(RX_ORBIT_LENGTH_MIN) && orbit_length[1:0] == 2'd0)
        else $error("rx_decode: orbit length %0d BX is not a multiple of 4 of at least %0d", orbit_length,
                    RX_ORBIT_LENGTH_MIN);

  // Check that a run restarted by a new orbit ends within that orbit
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      engine_restarted_by_orbit <= 1'b0;
    end else if (orbit_advance) begin
      assert (!(engine_restarted_by_orbit && engine_state != ENGINE_IDLE))
        else $error("rx_decode: phase engine still busy at a second orbit start");
      engine_restarted_by_orbit <= engine_state != ENGINE_IDLE;
    end else if (engine_state == ENGINE_IDLE && !recompute) begin
      engine_restarted_by_orbit <= 1'b0;
    end
`endif

endmodule
