// Clock and reset sequencer

module sequencer
  import ttc_pkg::*;
#(
  parameter int PRESENT_WINDOWS = RETURN_WINDOWS
) (
  input  logic        ctrl_clk,
  input  logic        ctrl_rst,

  input  logic        rx_clk,
  input  logic        rx_alive_rst,
  input  logic        rx_sync,
  input  logic        tx_pll_lock,
  input  logic        hold_pll_lock,

  output logic        rx_stop,
  output logic        rx_div_reset,
  output logic        ref_hold,
  output logic        tx_pll_reset,
  output logic        tx_stop,
  output logic        tx_div_reset,

  output logic        rx_reset,
  output logic        tx_reset,
  output logic        tx_io_reset,
  output logic        rx_available,
  output logic        tx_available,
  input  logic        rx_soft_reset,
  input  logic        tx_soft_reset,

  output logic        cal_start,
  output logic        bc_start,
  output logic        cal_enable,
  output logic        bc_enable,
  output logic        position_clear,
  input  logic        cal_done,
  input  logic        cal_fail,
  input  logic        bc_done,
  input  logic        bc_fail,
  input  logic        crossing_locked,
  input  logic        monitor_alarm,
  output logic        calibrated,
  output logic        holdover,
  output logic        links_enable,
  output logic        links_drain,

  output logic        tx_locked,
  output logic        hold_locked,
  output logic        rx_present,
  output logic        rx_lost,
  output logic [12:0] rx_frequency,
  output logic [4:0]  state_code,
  output logic [15:0] cal_count,
  output logic [15:0] cal_fail_count,
  output logic [15:0] holdover_count
);

  // The window count is seven bits wide
  if (PRESENT_WINDOWS < 1 || PRESENT_WINDOWS > 127) begin : present_windows_range
    $error("sequencer: PRESENT_WINDOWS %0d is outside 1 to 127", PRESENT_WINDOWS);
  end

  // Clock-loss detector: rx side
  logic [12:0] rx_cycles;
  logic [12:0] rx_cycles_gray;

  always_ff @(posedge rx_clk or posedge rx_alive_rst)
    if (rx_alive_rst) begin
      rx_cycles      <= '0;
      rx_cycles_gray <= '0;
    end else begin
      rx_cycles      <= rx_cycles + 1'b1;
      rx_cycles_gray <= (rx_cycles + 1'b1) ^ ((rx_cycles + 1'b1) >> 1);
    end

  // Clock-loss detector: ctrl side
  logic [12:0] gray_seen;
  logic [12:0] gray_last;
  logic [12:0] count_seen;
  logic [12:0] window_start;
  logic [12:0] window_count;
  logic [9:0]  window_timer;
  logic [2:0]  still_cycles;
  logic [6:0]  good_windows;
  logic        toggle_dead;
  logic        window_bad;
  logic        rx_sync_seen;
  logic        rx_restarting;

  sync_bits #(.WIDTH(13)) rx_cycles_sync (
    .clk (ctrl_clk), .rst (ctrl_rst), .d (rx_cycles_gray), .q (gray_seen)
  );

  sync_bits #(.WIDTH(1)) rx_sync_sync (
    .clk (ctrl_clk), .rst (ctrl_rst), .d (rx_sync), .q (rx_sync_seen)
  );

  sync_bits #(.WIDTH(2)) lock_sync (
    .clk (ctrl_clk), .rst (ctrl_rst), .d ({tx_pll_lock, hold_pll_lock}), .q ({tx_locked, hold_locked})
  );

  function automatic logic [12:0] from_gray(logic [12:0] value);
    logic [12:0] result;
    result[12] = value[12];
    for (int i = 11; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  assign count_seen = from_gray(gray_seen);

  assign window_count = count_seen - window_start;

  // The count advances about 2.4 per ctrl_clk cycle, so four still
  // samples in a row mean the clock has stopped. While the sequencer
  // itself stops rx_clk to restart its divider, the checks start over and
  // the result of the last good windows is kept.
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      gray_last    <= '0;
      still_cycles <= '0;
      toggle_dead  <= 1'b1;
      window_timer <= '0;
      window_start <= '0;
      window_bad   <= 1'b1;
      good_windows <= '0;
      rx_frequency <= '0;
    end else if (rx_restarting) begin
      gray_last    <= gray_seen;
      still_cycles <= '0;
      toggle_dead  <= 1'b0;
      window_timer <= '0;
      window_start <= count_seen;
      window_bad   <= 1'b0;
    end else begin
      gray_last <= gray_seen;
      if (gray_seen != gray_last) begin
        still_cycles <= '0;
        toggle_dead  <= 1'b0;
      end else if (still_cycles != 3'(LOSS_CYCLES)) begin
        still_cycles <= still_cycles + 1'b1;
      end else begin
        toggle_dead <= 1'b1;
      end

      window_timer <= window_timer + 1'b1;
      if (window_timer == 10'(FREQ_WINDOW - 1)) begin
        window_start <= count_seen;
        rx_frequency <= window_count;
        window_bad   <= window_count < 13'(FREQ_LOW) || window_count > 13'(FREQ_HIGH);
        if (window_count < 13'(FREQ_LOW) || window_count > 13'(FREQ_HIGH) || toggle_dead)
          good_windows <= '0;
        else if (good_windows != 7'(PRESENT_WINDOWS))
          good_windows <= good_windows + 1'b1;
      end else if (toggle_dead) begin
        good_windows <= '0;
      end
    end

  assign rx_lost    = toggle_dead || window_bad;
  assign rx_present = good_windows == 7'(PRESENT_WINDOWS);

  // Sequence
  typedef enum logic [4:0] {
    S_RESET, S_START, S_PLL_RESET, S_PLL_WAIT, S_RX_START, S_TX_START, S_RX_WAIT,
    S_CAL, S_TX_RELEASE, S_LOCK_WAIT, S_BC, S_RUN, S_HOLD_ENTER, S_HOLD_LOCK,
    S_HOLD_TX, S_HOLD_BC, S_HOLDOVER, S_RETURN, S_DRAIN
  } state_t;

  state_t      state;
  state_t      drain_next;
  logic [21:0] timer;
  logic [2:0]  step;
  logic        lock_stable;
  logic [10:0] lock_count;
  logic [5:0]  unlock_count;
  logic        lock_lost;
  logic        rx_hold;
  logic        tx_hold;
  logic [4:0]  rx_soft_timer;
  logic [4:0]  tx_soft_timer;
  logic [4:0]  tx_drain_timer;
  logic        tx_soft_start;
  logic [3:0]  rx_free_count;
  logic [3:0]  tx_free_count;
  logic        tx_for_holdover;
  logic        loss_checked;

  assign state_code   = state;
  assign loss_checked = !(state inside {S_RESET, S_START, S_HOLD_ENTER, S_HOLD_LOCK, S_HOLD_TX,
                                        S_HOLD_BC, S_HOLDOVER, S_DRAIN}) &&
                        !(state == S_TX_START && tx_for_holdover);

  // Enable each calibration unit only in the states that wait for it, so
  // that leaving such a state, on a loss too, stops the unit
  assign cal_enable = state == S_CAL;
  assign bc_enable  = state inside {S_BC, S_HOLD_BC};

  // Tell the detector while the sequencer stops rx_clk itself
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)
      rx_restarting <= 1'b0;
    else
      rx_restarting <= state == S_RX_START;

  // Require LOCK high for a stable stretch
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)
      lock_count <= '0;
    else if (!tx_locked || tx_pll_reset)
      lock_count <= '0;
    else if (lock_count != 11'(LOCK_STABLE))
      lock_count <= lock_count + 1'b1;

  assign lock_stable = lock_count == 11'(LOCK_STABLE);

  // Time an unlock of PLL_TX
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)
      unlock_count <= '0;
    else if (tx_locked)
      unlock_count <= '0;
    else if (unlock_count != 6'(UNLOCK_CYCLES))
      unlock_count <= unlock_count + 1'b1;

  assign lock_lost = unlock_count == 6'(UNLOCK_CYCLES);

  // Main sequence
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      state          <= S_RESET;
      drain_next     <= S_RESET;
      timer          <= '0;
      step           <= '0;
      rx_stop        <= 1'b0;
      rx_div_reset   <= 1'b0;
      ref_hold       <= 1'b0;
      tx_pll_reset   <= 1'b1;
      tx_stop        <= 1'b1;
      tx_div_reset   <= 1'b1;
      rx_hold        <= 1'b1;
      tx_hold        <= 1'b1;
      tx_io_reset    <= 1'b1;
      cal_start      <= 1'b0;
      bc_start       <= 1'b0;
      position_clear <= 1'b1;
      calibrated     <= 1'b0;
      holdover       <= 1'b0;
      links_enable   <= 1'b0;
      cal_count      <= '0;
      cal_fail_count <= '0;
      holdover_count <= '0;
      tx_for_holdover <= 1'b0;
    end else begin
      timer          <= timer + 1'b1;
      cal_start      <= 1'b0;
      bc_start       <= 1'b0;
      position_clear <= 1'b0;

      if (cal_fail && cal_fail_count != '1)
        cal_fail_count <= cal_fail_count + 1'b1;
      if (cal_done && cal_count != '1)
        cal_count <= cal_count + 1'b1;

      // Enter holdover from any state that relies on the recovered clock.
      // PLL_TX free-runs without its reference, so the links can still be
      // drained before they stop.
      if (rx_lost && loss_checked) begin
        rx_hold        <= 1'b1;
        calibrated     <= 1'b0;
        holdover       <= 1'b1;
        tx_for_holdover <= 1'b0;
        timer          <= '0;
        if (holdover_count != '1)
          holdover_count <= holdover_count + 1'b1;
        drain_next     <= S_HOLD_ENTER;
        state          <= S_DRAIN;
      end else begin
        case (state)
          S_RESET: begin
            timer <= '0;
            state <= S_START;
          end

          // Wait for the recovered clock to pass or fail its checks
          S_START:
            if (rx_present) begin
              timer <= '0;
              state <= S_PLL_RESET;
            end else if (rx_lost && timer > 22'(2 * FREQ_WINDOW)) begin
              rx_hold  <= 1'b1;
              holdover <= 1'b1;
              timer    <= '0;
              if (holdover_count != '1)
                holdover_count <= holdover_count + 1'b1;
              state    <= S_HOLD_ENTER;
            end

          S_PLL_RESET: begin
            ref_hold       <= 1'b0;
            tx_pll_reset   <= 1'b1;
            tx_stop        <= 1'b1;
            tx_hold        <= 1'b1;
            tx_io_reset    <= 1'b1;
            links_enable   <= 1'b0;
            calibrated     <= 1'b0;
            position_clear <= 1'b1;
            if (timer >= 22'(PLL_RESET_CYCLES)) begin
              tx_pll_reset <= 1'b0;
              timer        <= '0;
              state        <= S_PLL_WAIT;
            end
          end

          S_PLL_WAIT:
            if (lock_stable) begin
              timer <= '0;
              step  <= '0;
              state <= S_RX_START;
            end else if (timer == 22'(LOCK_TIMEOUT)) begin
              timer <= '0;
              state <= S_PLL_RESET;
            end

          // Start the rx divider and I/O cells under STOP
          S_RX_START:
            if (timer == 22'(GDDR_CYCLES)) begin
              timer <= '0;
              step  <= step + 1'b1;
              case (step)
                3'd0: begin rx_hold <= 1'b1; rx_stop <= 1'b1; end
                3'd1: rx_div_reset <= 1'b1;
                3'd2: rx_div_reset <= 1'b0;
                3'd3: rx_stop <= 1'b0;
                default: begin
                  rx_hold <= 1'b0;
                  step    <= '0;
                  state   <= S_TX_START;
                end
              endcase
            end

          // Start the tx divider under STOP, then release the I/O cells on a
          // tx_clk edge so that their word phase follows tx_clk
          S_TX_START: begin
            links_enable <= 1'b0;
            calibrated   <= 1'b0;
            tx_hold      <= 1'b1;
            if (timer == 22'(GDDR_CYCLES)) begin
              timer <= '0;
              step  <= step + 1'b1;
              case (step)
                3'd0: begin tx_stop <= 1'b1; tx_io_reset <= 1'b1; end
                3'd1: tx_div_reset <= 1'b1;
                3'd2: tx_div_reset <= 1'b0;
                3'd3: tx_stop <= 1'b0;
                3'd4: tx_io_reset <= 1'b0;
                default: begin
                  step  <= '0;
                  state <= tx_for_holdover ? S_HOLD_BC : S_RX_WAIT;
                end
              endcase
            end
          end

          S_RX_WAIT:
            if (rx_sync_seen) begin
              cal_start <= 1'b1;
              state     <= S_CAL;
            end

          S_CAL:
            if (cal_done) begin
              state <= S_TX_RELEASE;
            end else if (cal_fail) begin
              timer <= '0;
              step  <= '0;
              state <= S_TX_START;
            end

          S_TX_RELEASE: begin
            tx_hold      <= 1'b0;
            links_enable <= 1'b1;
            state        <= S_LOCK_WAIT;
          end

          S_LOCK_WAIT:
            if (crossing_locked) begin
              bc_start <= 1'b1;
              state    <= S_BC;
            end

          S_BC:
            if (bc_done) begin
              state <= S_RUN;
            end else if (bc_fail) begin
              bc_start <= 1'b1;
            end

          // Run until the monitor or the PLL reports a change. A lost
          // recovered clock unlocks PLL_TX within four of its periods, well
          // before the detector reports it, so an unlock must last
          // UNLOCK_CYCLES before PLL_TX is reset. Holdover then keeps the
          // PLL_TX phase and the park.
          S_RUN: begin
            calibrated <= 1'b1;
            holdover   <= 1'b0;
            if (lock_lost) begin
              timer      <= '0;
              drain_next <= S_PLL_RESET;
              state      <= S_DRAIN;
            end else if (monitor_alarm) begin
              calibrated <= 1'b0;
              timer      <= '0;
              step       <= '0;
              drain_next <= S_TX_START;
              state      <= S_DRAIN;
            end
          end

          // Switch PLL_TX to hold_clk at once. The switch is not glitchless,
          // because a glitchless one waits for an edge of the lost clock.
          S_HOLD_ENTER:
            if (hold_locked) begin
              ref_hold    <= 1'b1;
              timer       <= '0;
              state       <= S_HOLD_LOCK;
            end

          // LOCK may stay high for a while after the switch, so wait before
          // trusting it, and reset PLL_TX if it never settles
          S_HOLD_LOCK, S_RETURN:
            if (state == S_RETURN && rx_lost) begin
              ref_hold    <= 1'b1;
              timer       <= '0;
              if (holdover_count != '1)
                holdover_count <= holdover_count + 1'b1;
              state       <= S_HOLD_LOCK;
            end else if (timer == 22'(LOCK_TIMEOUT)) begin
              tx_pll_reset   <= 1'b1;
              position_clear <= 1'b1;
              timer          <= '0;
            end else if (tx_pll_reset) begin
              if (timer == 22'(PLL_RESET_CYCLES)) begin
                tx_pll_reset <= 1'b0;
                timer        <= '0;
              end
            end else if (timer > 22'(LOCK_STABLE) && lock_stable) begin
              timer <= '0;
              step  <= '0;
              state <= (state == S_RETURN) ? S_RX_START : S_HOLD_TX;
            end

          S_HOLD_TX: begin
            tx_for_holdover <= 1'b1;
            timer           <= '0;
            step            <= '0;
            state           <= S_TX_START;
          end

          // Run the links on the free-running bunch counter
          S_HOLD_BC:
            if (step == 3'd0) begin
              tx_hold      <= 1'b0;
              links_enable <= 1'b1;
              bc_start     <= 1'b1;
              step         <= 3'd1;
            end else if (bc_done || bc_fail) begin
              tx_for_holdover <= 1'b0;
              step            <= '0;
              state           <= S_HOLDOVER;
            end

          S_HOLDOVER:
            if (rx_present) begin
              timer      <= '0;
              drain_next <= S_RETURN;
              state      <= S_DRAIN;
            end

          // Let the frames in flight leave before the links stop, since a
          // front-end can correct a cut frame into a false trigger
          S_DRAIN:
            if (timer == 22'(DRAIN_CYCLES)) begin
              links_enable <= 1'b0;
              tx_hold      <= 1'b1;
              tx_io_reset  <= 1'b1;
              tx_stop      <= 1'b1;
              if (drain_next == S_RETURN)
                ref_hold <= 1'b0;
              timer        <= '0;
              state        <= drain_next;
            end

          default: state <= S_RESET;
        endcase
      end
    end

  // Soft resets stretch to a fixed width. A tx soft reset waits for the
  // links to drain first.
  assign tx_soft_start = tx_drain_timer == 5'd1;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      rx_soft_timer  <= '0;
      tx_soft_timer  <= '0;
      tx_drain_timer <= '0;
    end else begin
      if (rx_soft_reset)
        rx_soft_timer <= 5'(SOFT_RESET_CYCLES);
      else if (rx_soft_timer != 0)
        rx_soft_timer <= rx_soft_timer - 1'b1;

      if (tx_soft_reset && tx_drain_timer == 0)
        tx_drain_timer <= 5'(DRAIN_CYCLES);
      else if (tx_drain_timer != 0)
        tx_drain_timer <= tx_drain_timer - 1'b1;

      if (tx_soft_start)
        tx_soft_timer <= 5'(SOFT_RESET_CYCLES);
      else if (tx_soft_timer != 0)
        tx_soft_timer <= tx_soft_timer - 1'b1;
    end

  // Domain resets and register availability
  logic rx_reset_request;
  logic tx_reset_request;
  logic tx_draining;

  assign rx_reset_request = rx_hold || rx_soft_reset || rx_soft_timer != 0;
  assign tx_reset_request = tx_hold || tx_soft_start || tx_soft_timer != 0;
  // Drain the links as soon as PLL_TX unlocks in RUN. A stopped recovered
  // clock unlocks it within a few of its periods, and PLL_TX moves its phase
  // as soon as a clock comes back, so after a short loss the links must be
  // drained before the loss detector or UNLOCK_CYCLES decide what follows.
  assign tx_draining      = state == S_DRAIN || tx_soft_reset || tx_drain_timer != 0 ||
                            (state == S_RUN && !tx_locked);

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      rx_reset      <= 1'b1;
      tx_reset      <= 1'b1;
      rx_free_count <= '0;
      tx_free_count <= '0;
      rx_available  <= 1'b0;
      tx_available  <= 1'b0;
      links_drain   <= 1'b1;
    end else begin
      rx_reset    <= rx_reset_request;
      tx_reset    <= tx_reset_request;
      links_drain <= tx_reset_request || tx_draining;

      if (rx_reset_request || rx_lost)
        rx_free_count <= '0;
      else if (rx_free_count != 4'(AVAILABLE_DELAY))
        rx_free_count <= rx_free_count + 1'b1;
      if (tx_reset_request || tx_draining || tx_stop || !tx_locked)
        tx_free_count <= '0;
      else if (tx_free_count != 4'(AVAILABLE_DELAY))
        tx_free_count <= tx_free_count + 1'b1;

      rx_available <= rx_free_count == 4'(AVAILABLE_DELAY) && !rx_reset_request && !rx_lost;
      tx_available <= tx_free_count == 4'(AVAILABLE_DELAY) && !tx_reset_request && !tx_draining &&
                      !tx_stop && tx_locked;
    end

endmodule
