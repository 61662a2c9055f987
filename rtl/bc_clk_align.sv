// Bunch clock phase alignment

module bc_clk_align
  import ttc_pkg::*;
#(
  parameter int MEASURE_LENGTH = MEASURE_BX
) (
  input  logic       ctrl_clk,
  input  logic       ctrl_rst,
  input  logic       start,
  input  logic       enable,
  input  logic       position_clear,
  output logic       running,
  output logic       done,
  output logic       fail,
  output logic [6:0] position,
  output logic       step_request,
  input  logic       step_done,

  input  logic       tx_clk,
  input  logic       tx_rst,
  input  logic       bc_clk,
  input  logic       tx_bx_strobe
);

  localparam int COUNT_BITS = $clog2(MEASURE_LENGTH + 1);

  typedef enum logic [2:0] {IDLE, MEASURE, DECIDE, STEP} state_t;

  state_t                state;
  logic [1:0]            measure_request;
  logic [1:0]            answer;
  logic [15:0]           timer;
  logic [7:0]            steps_taken;
  logic                  seen_high;
  logic                  stepping;

  // tx side
  logic [1:0]            request_tx;
  logic [1:0]            request_taken;
  logic [1:0]            answer_tx;
  logic                  bc_meta;
  logic                  bc_sample;
  logic                  strobe_late;
  logic                  measuring;
  logic [COUNT_BITS-1:0] bx_count;
  logic [COUNT_BITS-1:0] high_count;
  logic [COUNT_BITS-1:0] high_result;

  sync_bits #(.WIDTH(2)) request_sync (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   (measure_request),
    .q   (request_tx)
  );

  // Sample bc_clk on every tx_clk edge and keep the sample of the edge that
  // starts each bunch crossing
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      bc_meta       <= 1'b0;
      bc_sample     <= 1'b0;
      strobe_late   <= 1'b0;
      request_taken <= '0;
      answer_tx     <= '0;
      measuring     <= 1'b0;
      bx_count      <= '0;
      high_count    <= '0;
      high_result   <= '0;
    end else begin
      bc_meta     <= bc_clk;
      bc_sample   <= bc_meta;
      strobe_late <= tx_bx_strobe;
      if (!measuring) begin
        if (request_tx != answer_tx) begin
          measuring     <= 1'b1;
          request_taken <= request_tx;
          bx_count      <= '0;
          high_count    <= '0;
        end
      end else if (strobe_late) begin
        high_count <= high_count + COUNT_BITS'(bc_sample);
        bx_count   <= bx_count + 1'b1;
        if (bx_count == COUNT_BITS'(MEASURE_LENGTH - 1)) begin
          measuring   <= 1'b0;
          answer_tx   <= request_taken;
          high_result <= high_count + COUNT_BITS'(bc_sample);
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

  assign step_request = stepping;
  assign running      = state != IDLE;

  // Delay bc_clk until its rising edge passes the bunch boundary sample
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      state           <= IDLE;
      measure_request <= '0;
      timer           <= '0;
      steps_taken     <= '0;
      seen_high       <= 1'b0;
      stepping        <= 1'b0;
      position        <= '0;
      done            <= 1'b0;
      fail            <= 1'b0;
    end else begin
      done <= 1'b0;
      fail <= 1'b0;

      if (position_clear)
        position <= '0;
      else if (stepping && step_done)
        position <= (position == 7'(STEPS_PER_BC - 1)) ? '0 : position + 1'b1;
      if (step_done)
        stepping <= 1'b0;

      case (state)
        // Start through STEP, which waits for a step still in flight
        IDLE:
          if (start && !position_clear) begin
            steps_taken <= '0;
            seen_high   <= 1'b0;
            state       <= STEP;
          end

        MEASURE: begin
          timer <= timer + 1'b1;
          if (answer == measure_request)
            state <= DECIDE;
          else if (timer == 16'(MEASURE_TIMEOUT)) begin
            fail  <= 1'b1;
            state <= IDLE;
          end
        end

        // A clear high reading arms the search, the first low one ends it
        DECIDE:
          if (seen_high && high_result < COUNT_BITS'(MEASURE_LENGTH / 2)) begin
            done  <= 1'b1;
            state <= IDLE;
          end else if (steps_taken == 8'(2 * STEPS_PER_BC)) begin
            fail  <= 1'b1;
            state <= IDLE;
          end else begin
            if (high_result > COUNT_BITS'(MEASURE_LENGTH - MEASURE_LENGTH / 4))
              seen_high <= 1'b1;
            stepping    <= 1'b1;
            steps_taken <= steps_taken + 1'b1;
            state       <= STEP;
          end

        STEP:
          if (!stepping) begin
            measure_request <= gray_next(measure_request);
            timer           <= '0;
            state           <= MEASURE;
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
