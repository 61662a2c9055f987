// tx edge phase calibration

module tx_phase_cal
  import ttc_pkg::*;
(
  input  logic              ctrl_clk,
  input  logic              ctrl_rst,
  input  logic              start,
  input  logic              enable,
  input  logic              keep_park,
  input  logic              position_clear,
  input  logic              frame_falling,
  output logic              running,
  output logic              done,
  output logic              fail,
  output logic [4:0]        position,
  output logic [4:0]        park,
  output logic              park_valid,
  output logic [3:0]        edge_step,
  output logic [4:0]        zero_step,
  output logic signed [6:0] theta,
  output logic [3:0]        decision_margin,
  output logic              use_fall,
  output logic              park_falling,
  output logic [3:0]        reference_word,
  output logic              step_request,
  input  logic              step_done,

  input  logic              tx_clk,
  input  logic              tx_rst,
  input  logic [3:0]        sampled,
  input  logic              divider_first_half,
  output logic [3:0]        sampler_word
);

  localparam int EDGE_BITS  = $clog2(2 * MEASURE_CYCLES + 1);
  localparam int HALF_BITS  = $clog2(MEASURE_CYCLES + 1);
  localparam int SUM_BITS   = EDGE_BITS + 1;
  localparam int SCORE_BITS = SUM_BITS + 5;

  typedef enum logic [3:0] {
    IDLE, MEASURE, FETCH, STORE, STEP, EDGE_SUM, EDGE_SEARCH, ZERO_SUM, ZERO_SEARCH, CHOOSE,
    DECIDE, PLAN, MOVE, VERIFY, CHECK
  } state_t;

  state_t                       state;
  logic [1:0]                   measure_request;
  logic [1:0]                   answer;
  logic [15:0]                  timer;
  logic [5:0]                   index;
  logic [SUM_BITS-1:0]          sums [STEPS_PER_ECLK];
  logic [STEPS_PER_SCLK-1:0]    halves;
  logic signed [SCORE_BITS-1:0] score;
  logic signed [SCORE_BITS-1:0] best;
  logic [3:0]                   best_step;
  logic signed [6:0]            zero_score;
  logic signed [6:0]            zero_best;
  logic [4:0]                   zero_best_step;
  logic [4:0]                   target;
  logic [4:0]                   chosen;
  logic [3:0]                   window;
  logic [4:0]                   step_count;
  logic [SUM_BITS-1:0]          sum_fetched;
  logic [SUM_BITS-1:0]          sum_opposite;
  logic [3:0]                   sum_index;
  logic                         fetched;
  logic                         half_fetched;
  logic                         half_opposite;
  logic                         stepping;
  logic                         falling;

  // tx side
  logic [1:0]           request_tx;
  logic [1:0]           request_taken;
  logic [1:0]           answer_tx;
  logic                 measuring;
  logic [HALF_BITS-1:0] cycle_count;
  logic [EDGE_BITS-1:0] edge_count;
  logic [HALF_BITS-1:0] half_count;
  logic [3:0]           first_word;
  logic                 word_stable;
  logic [EDGE_BITS-1:0] edge_result;
  logic [HALF_BITS-1:0] half_result;
  logic [3:0]           word_result;
  logic                 stable_result;

  sync_bits #(.WIDTH(2)) request_sync (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (measure_request),
    .q   (request_tx)
  );

  // Count rising-edge ones and first-half readings over one window
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      sampler_word  <= '0;
      request_taken <= '0;
      answer_tx     <= '0;
      measuring     <= 1'b0;
      cycle_count   <= '0;
      edge_count    <= '0;
      half_count    <= '0;
      first_word    <= '0;
      word_stable   <= 1'b0;
      edge_result   <= '0;
      half_result   <= '0;
      word_result   <= '0;
      stable_result <= 1'b0;
    end else begin
      sampler_word <= sampled;
      if (!measuring) begin
        if (request_tx != answer_tx) begin
          measuring     <= 1'b1;
          request_taken <= request_tx;
          cycle_count   <= '0;
          edge_count    <= '0;
          half_count    <= '0;
          first_word    <= sampler_word;
          word_stable   <= 1'b1;
        end
      end else begin
        edge_count  <= edge_count + EDGE_BITS'(sampler_word[0]) + EDGE_BITS'(sampler_word[2]);
        half_count  <= half_count + HALF_BITS'(divider_first_half);
        if (sampler_word != first_word)
          word_stable <= 1'b0;
        cycle_count <= cycle_count + 1'b1;
        if (cycle_count == HALF_BITS'(MEASURE_CYCLES - 1)) begin
          measuring     <= 1'b0;
          answer_tx     <= request_taken;
          edge_result   <= edge_count;
          half_result   <= half_count;
          word_result   <= first_word;
          stable_result <= word_stable;
        end
      end
    end

  // ctrl side
  sync_bits #(.WIDTH(2)) answer_sync (
    .clk (ctrl_clk),
    .rst (ctrl_rst),
    .d   (answer_tx),
    .q   (answer)
  );

  function automatic logic [1:0] gray_next(logic [1:0] value);
    return {value[0], !value[1]};
  endfunction

  function automatic logic [4:0] distance32(logic [4:0] a, logic [4:0] b);
    logic [4:0] forward = a - b;
    logic [4:0] backward = b - a;
    return (forward < backward) ? forward : backward;
  endfunction

  // Candidate parks and the phase of the rx_clk edge in each
  logic [4:0]        candidate;
  logic [4:0]        theta_low;
  logic [4:0]        theta_offset;
  logic [4:0]        choice;
  logic signed [6:0] theta_choice;
  logic [3:0]        window_position;
  logic              expected_level;
  logic              keep_current;

  assign candidate       = {1'b0, best_step + 4'(PARK_OFFSET)} + (falling ? 5'd8 : 5'd0);
  assign theta_low       = 5'(THETA_NOMINAL - 8) - (falling ? 5'd8 : 5'd0);
  assign theta_offset    = zero_best_step - candidate - theta_low;
  assign choice          = theta_offset[4] ? candidate + 5'd16 : candidate;
  assign window_position = theta_offset[3:0];
  assign theta_choice    = 7'(signed'(5'(THETA_NOMINAL - 8) - (falling ? 5'd8 : 5'd0)))
                         + 7'(window_position);
  assign keep_current    = keep_park && park_valid &&
                           distance32(park, chosen) <= 5'(PARK_HYSTERESIS);
  assign expected_level  = 4'(PARK_OFFSET + (park_falling ? 8 : 0)) < 4'd8;
  assign step_request    = stepping;
  assign running         = state != IDLE;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      state           <= IDLE;
      measure_request <= '0;
      timer           <= '0;
      index           <= '0;
      for (int i = 0; i < STEPS_PER_ECLK; i++)
        sums[i] <= '0;
      halves          <= '0;
      score           <= '0;
      best            <= '0;
      best_step       <= '0;
      zero_score      <= '0;
      zero_best       <= '0;
      zero_best_step  <= '0;
      target          <= '0;
      chosen          <= '0;
      window          <= '0;
      step_count      <= '0;
      sum_fetched     <= '0;
      sum_opposite    <= '0;
      sum_index       <= '0;
      fetched         <= 1'b0;
      half_fetched    <= 1'b0;
      half_opposite   <= 1'b0;
      stepping        <= 1'b0;
      falling         <= 1'b0;
      position        <= '0;
      park            <= '0;
      park_valid      <= 1'b0;
      park_falling    <= 1'b0;
      edge_step       <= '0;
      zero_step       <= '0;
      theta           <= '0;
      decision_margin <= '0;
      use_fall        <= 1'b0;
      reference_word  <= '0;
      done            <= 1'b0;
      fail            <= 1'b0;
    end else begin
      done <= 1'b0;
      fail <= 1'b0;

      // Follow the steps applied since the last PLL_TX reset
      if (position_clear) begin
        position   <= '0;
        park_valid <= 1'b0;
      end else if (stepping && step_done) begin
        position <= position + 1'b1;
      end
      if (step_done)
        stepping <= 1'b0;

      case (state)
        // Start through STEP, which waits for a step still in flight
        IDLE:
          if (start && !position_clear) begin
            index   <= '0;
            falling <= frame_falling;
            for (int i = 0; i < STEPS_PER_ECLK; i++)
              sums[i] <= '0;
            state <= STEP;
          end

        // Scan one tx_clk period in 32 steps
        MEASURE: begin
          timer <= timer + 1'b1;
          if (answer == measure_request)
            state <= FETCH;
          else if (timer == 16'(MEASURE_TIMEOUT)) begin
            fail  <= 1'b1;
            state <= IDLE;
          end
        end

        FETCH: begin
          sum_index   <= position[3:0];
          sum_fetched <= sums[position[3:0]];
          state       <= STORE;
        end

        STORE: begin
          sums[sum_index]  <= sum_fetched + SUM_BITS'(edge_result);
          halves[position] <= half_result > HALF_BITS'(MEASURE_CYCLES / 2);
          if (index == 6'(STEPS_PER_SCLK - 1)) begin
            index <= '0;
            score <= '0;
            state <= EDGE_SUM;
          end else begin
            index    <= index + 1'b1;
            stepping <= 1'b1;
            state    <= STEP;
          end
        end

        STEP:
          if (!stepping) begin
            measure_request <= gray_next(measure_request);
            timer <= '0;
            state <= MEASURE;
          end

        // Find the rising edge of the recovered clock: eight steps high
        // then eight low, best start wins. Each sum is fetched a cycle
        // before it is added.
        EDGE_SUM: begin
          fetched <= !fetched;
          if (!fetched) begin
            sum_fetched <= sums[index[3:0]];
          end else begin
            if (index < 6'(STEPS_PER_ECLK / 2))
              score <= score + SCORE_BITS'(sum_fetched);
            else
              score <= score - SCORE_BITS'(sum_fetched);
            if (index == 6'(STEPS_PER_ECLK - 1)) begin
              index <= '0;
              state <= EDGE_SEARCH;
            end else begin
              index <= index + 1'b1;
            end
          end
        end

        EDGE_SEARCH: begin
          fetched <= !fetched;
          if (!fetched) begin
            sum_fetched  <= sums[index[3:0]];
            sum_opposite <= sums[index[3:0] + 4'd8];
          end else begin
            if (index == 0 || score > best) begin
              best      <= score;
              best_step <= index[3:0];
            end
            score <= score - 2 * SCORE_BITS'(sum_fetched) + 2 * SCORE_BITS'(sum_opposite);
            if (index == 6'(STEPS_PER_ECLK - 1)) begin
              index      <= '0;
              zero_score <= '0;
              state      <= ZERO_SUM;
            end else begin
              index <= index + 1'b1;
            end
          end
        end

        // Find where the rx_clk edge crosses the tx_clk rising edge: the
        // first-half reading is high for 16 steps before that position
        ZERO_SUM: begin
          fetched <= !fetched;
          if (!fetched) begin
            half_fetched <= halves[index[4:0]];
          end else begin
            if (index < 6'(STEPS_PER_SCLK / 2))
              zero_score <= zero_score - 7'(half_fetched);
            else
              zero_score <= zero_score + 7'(half_fetched);
            if (index == 6'(STEPS_PER_SCLK - 1)) begin
              index <= '0;
              state <= ZERO_SEARCH;
            end else begin
              index <= index + 1'b1;
            end
          end
        end

        ZERO_SEARCH: begin
          fetched <= !fetched;
          if (!fetched) begin
            half_fetched  <= halves[index[4:0]];
            half_opposite <= halves[index[4:0] + 5'd16];
          end else begin
            if (index == 0 || zero_score > zero_best) begin
              zero_best      <= zero_score;
              zero_best_step <= index[4:0];
            end
            zero_score <= zero_score + 7'sd2 * 7'(half_fetched) - 7'sd2 * 7'(half_opposite);
            if (index == 6'(STEPS_PER_SCLK - 1))
              state <= CHOOSE;
            else
              index <= index + 1'b1;
          end
        end

        // Park a fixed offset after the edge, in the tx_clk half whose rx_clk
        // phase lies within eight steps of the nominal
        CHOOSE: begin
          edge_step <= best_step;
          zero_step <= zero_best_step;
          if (best < SCORE_BITS'(SCORE_MIN) || zero_best < 7'(ZERO_SCORE_MIN)) begin
            fail  <= 1'b1;
            state <= IDLE;
          end else begin
            chosen       <= choice;
            window       <= window_position;
            theta        <= theta_choice;
            park_falling <= falling;
            state        <= DECIDE;
          end
        end

        // Keep the current park when the new one is within one step of it
        DECIDE: begin
          target          <= keep_current ? park : chosen;
          decision_margin <= (window < 4'd8) ? window : 4'(5'd16 - 5'(window));
          use_fall        <= theta < 7'sd8;
          state           <= PLAN;
        end

        PLAN: begin
          step_count <= target - position;
          state      <= MOVE;
        end

        MOVE:
          if (!stepping) begin
            if (step_count == 0) begin
              measure_request <= gray_next(measure_request);
              timer <= '0;
              state <= VERIFY;
            end else begin
              step_count <= step_count - 1'b1;
              stepping   <= 1'b1;
            end
          end

        VERIFY: begin
          timer <= timer + 1'b1;
          if (answer == measure_request)
            state <= CHECK;
          else if (timer == 16'(MEASURE_TIMEOUT)) begin
            fail  <= 1'b1;
            state <= IDLE;
          end
        end

        // Require a steady, well-formed sample word at the park
        CHECK: begin
          reference_word <= word_result;
          if (stable_result && decision_margin >= 4'(MARGIN_MIN) &&
              word_result[0] == expected_level && word_result[2] == expected_level &&
              word_result[1] != expected_level && word_result[3] != expected_level) begin
            park       <= target;
            park_valid <= 1'b1;
            done       <= 1'b1;
          end else begin
            fail <= 1'b1;
          end
          state <= IDLE;
        end

        default: state <= IDLE;
      endcase

      // Stop without a result or a new step when the sequencer leaves the
      // state that waits for this unit. A step already in flight completes
      // and is counted in the position.
      if (!enable) begin
        done  <= 1'b0;
        fail  <= 1'b0;
        state <= IDLE;
        if (!stepping)
          stepping <= 1'b0;
      end
    end

endmodule
