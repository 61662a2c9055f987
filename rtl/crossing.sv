// Fixed-latency crossing

module crossing
  import ttc_pkg::*;
#(
  parameter int BC_MEASURE_BX = MEASURE_BX
) (
  input  logic              ctrl_clk,
  input  logic              ctrl_rst,
  input  logic              cal_start,
  input  logic              cal_enable,
  input  logic              cal_keep,
  input  logic              bc_start,
  input  logic              bc_enable,
  input  logic              position_clear,
  input  logic              calibrated,
  input  logic              holdover,
  input  logic              links_enable,
  output logic              cal_done,
  output logic              cal_fail,
  output logic              cal_busy,
  output logic              bc_done,
  output logic              bc_fail,
  output logic              bc_busy,
  output logic [4:0]        eclk_position,
  output logic [4:0]        park,
  output logic              park_valid,
  output logic              park_falling,
  output logic [3:0]        edge_step,
  output logic [4:0]        zero_step,
  output logic signed [6:0] theta,
  output logic [3:0]        decision_margin,
  output logic              use_fall,
  output logic [3:0]        reference_word,
  output logic [6:0]        bc_position,
  output logic              locked_ctrl,
  output logic              alarm_ctrl,
  output logic [1:0]        phase_select,
  output logic              phase_dir,
  output logic              phase_step,
  output logic              phase_load,

  input  logic              rx_clk,
  input  logic              rx_rst,
  input  logic              rx_alive_rst,
  input  logic              rx_bx_strobe,
  input  logic              rx_frame_falling,
  input  logic [15:0]       rx_code,
  input  logic [11:0]       rx_bunch,
  input  logic [31:0]       rx_orbit,
  input  logic              rx_hbf_start,
  input  logic              rx_stf_start,
  input  logic [7:0]        rx_hbf_length,
  input  logic [15:0]       rx_stf_count,
  input  logic              rx_sync,

  input  logic              tx_clk,
  input  logic              tx_rst,
  input  logic              tx_base_rst,
  input  logic              tx_timing_rst,
  input  logic [3:0]        sampled,
  input  logic              bc_clk,
  input  logic [11:0]       orbit_length,
  input  logic [7:0]        hbf_length_default,
  input  logic [15:0]       stf_count_default,
  output logic              tx_bx_strobe,
  output logic [15:0]       tx_code,
  output logic              tx_bc0,
  output logic [11:0]       tx_bunch,
  output logic              tx_bunch_jump,
  output logic [31:0]       tx_orbit,
  output logic              tx_hbf_start,
  output logic              tx_stf_start,
  output logic [7:0]        tx_hbf_length,
  output logic [15:0]       tx_stf_count,
  output logic              gearbox_offset,
  output logic              links_run,
  output logic              busy_holdover,
  output logic              busy_calibration,
  output logic              busy_downlink,
  output logic              locked,
  output logic [15:0]       latency_change_count,
  output logic [15:0]       break_count
);

  localparam int INDEX_BITS   = $clog2(CROSSING_DEPTH);
  localparam int WAIT_BITS    = $clog2(RELOCK_WAIT_CYCLES + 1);
  localparam int READ_BACK_BX = (READ_DELAY - 1) / CYCLES_PER_BX;
  localparam int READ_FIRST   = READ_DELAY - CYCLES_PER_BX * READ_BACK_BX;
  localparam logic [1:0] ALIGN_PHASE  = 2'((CYCLES_PER_BX - READ_FIRST) % CYCLES_PER_BX);
  localparam logic [1:0] ARRIVE_PHASE = 2'((2 * CYCLES_PER_BX - 1 - READ_FIRST) % CYCLES_PER_BX);
  localparam logic [3:0] WORD_HIGH    = 4'b0101;

  typedef struct packed {
    logic [15:0] code;
    logic [11:0] bunch;
    logic [31:0] orbit;
    logic        hbf_start;
    logic        stf_start;
    logic [7:0]  hbf_length;
    logic [15:0] stf_count;
  } payload_t;

  typedef struct packed {
    logic [7:0] tag;
    logic       sync;
    payload_t   payload;
  } entry_t;

  // Check the padding against L
  if (LATENCY_SUM_STEPS < LATENCY_STEPS - 4 || LATENCY_SUM_STEPS > LATENCY_STEPS + 4) begin : latency_check
    $error("crossing: latency sums to %0d steps, L is %0d", LATENCY_SUM_STEPS, LATENCY_STEPS);
  end

  // Phase calibration and bunch clock alignment
  logic       divider_first_half;
  logic [3:0] sampler_word;
  logic       frame_falling_ctrl;
  logic       cal_step_request;
  logic       cal_step_done;
  logic       bc_step_request;
  logic       bc_step_done;

  sync_bits #(.WIDTH(1)) frame_falling_sync (
    .clk (ctrl_clk), .rst (ctrl_rst), .d (rx_frame_falling), .q (frame_falling_ctrl)
  );

  divider_detect divider (
    .rx_clk       (rx_clk),
    .rx_alive_rst (rx_alive_rst),
    .tx_clk       (tx_clk),
    .tx_rst       (tx_base_rst),
    .first_half   (divider_first_half)
  );

  tx_phase_cal phase_cal (
    .ctrl_clk           (ctrl_clk),
    .ctrl_rst           (ctrl_rst),
    .start              (cal_start),
    .enable             (cal_enable),
    .keep_park          (cal_keep),
    .position_clear     (position_clear),
    .frame_falling      (frame_falling_ctrl),
    .running            (cal_busy),
    .done               (cal_done),
    .fail               (cal_fail),
    .position           (eclk_position),
    .park               (park),
    .park_valid         (park_valid),
    .edge_step          (edge_step),
    .zero_step          (zero_step),
    .theta              (theta),
    .decision_margin    (decision_margin),
    .use_fall           (use_fall),
    .park_falling       (park_falling),
    .reference_word     (reference_word),
    .step_request       (cal_step_request),
    .step_done          (cal_step_done),
    .tx_clk             (tx_clk),
    .tx_rst             (tx_base_rst),
    .sampled            (sampled),
    .divider_first_half (divider_first_half),
    .sampler_word       (sampler_word)
  );

  bc_clk_align #(
    .MEASURE_LENGTH (BC_MEASURE_BX)
  ) bc_align (
    .ctrl_clk       (ctrl_clk),
    .ctrl_rst       (ctrl_rst),
    .start          (bc_start),
    .enable         (bc_enable),
    .position_clear (position_clear),
    .running        (bc_busy),
    .done           (bc_done),
    .fail           (bc_fail),
    .position       (bc_position),
    .step_request   (bc_step_request),
    .step_done      (bc_step_done),
    .tx_clk         (tx_clk),
    .tx_rst         (tx_base_rst),
    .bc_clk         (bc_clk),
    .tx_bx_strobe   (tx_bx_strobe)
  );

  // PLL_TX phase steps
  typedef enum logic [2:0] {
    STEP_IDLE, STEP_SETUP, STEP_HIGH, STEP_WAIT, STEP_RELEASE
  } step_state_t;

  step_state_t step_state;
  logic [4:0]  step_timer;
  logic        step_for_bc;

  // Hold the select 40 ns before a 60 ns PHASESTEP pulse, whose falling
  // edge moves the output one eighth of a VCO period later
  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      step_state    <= STEP_IDLE;
      step_timer    <= '0;
      step_for_bc   <= 1'b0;
      phase_select  <= PHASE_SELECT_ECLK;
      phase_step    <= 1'b0;
      cal_step_done <= 1'b0;
      bc_step_done  <= 1'b0;
    end else begin
      cal_step_done <= 1'b0;
      bc_step_done  <= 1'b0;
      step_timer    <= step_timer + 1'b1;
      case (step_state)
        STEP_IDLE:
          if (cal_step_request || bc_step_request) begin
            step_for_bc  <= !cal_step_request;
            phase_select <= cal_step_request ? PHASE_SELECT_ECLK : PHASE_SELECT_BC;
            step_timer   <= '0;
            step_state   <= STEP_SETUP;
          end
        STEP_SETUP:
          if (step_timer == 5'd1) begin
            phase_step <= 1'b1;
            step_timer <= '0;
            step_state <= STEP_HIGH;
          end
        STEP_HIGH:
          if (step_timer == 5'd2) begin
            phase_step <= 1'b0;
            step_timer <= '0;
            step_state <= STEP_WAIT;
          end
        STEP_WAIT:
          if (step_timer == 5'(STEP_SETTLE)) begin
            cal_step_done <= !step_for_bc;
            bc_step_done  <= step_for_bc;
            step_state    <= STEP_RELEASE;
          end

        // Wait for the served request to drop so that one request is one
        // step. A request of the other unit waits in STEP_IDLE.
        STEP_RELEASE:
          if (step_for_bc ? !bc_step_done && !bc_step_request : !cal_step_done && !cal_step_request)
            step_state <= STEP_IDLE;
        default: step_state <= STEP_IDLE;
      endcase
    end

  assign phase_dir  = 1'b0;
  assign phase_load = 1'b0;

`ifndef SYNTHESIS
  // Check that a step request is served within two steps
  int unsigned cal_step_wait;
  int unsigned bc_step_wait;

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      cal_step_wait <= 0;
      bc_step_wait  <= 0;
    end else begin
      cal_step_wait <= cal_step_request ? cal_step_wait + 1 : 0;
      bc_step_wait  <= bc_step_request ? bc_step_wait + 1 : 0;
      if (cal_step_wait > 8 * STEP_SETTLE || bc_step_wait > 8 * STEP_SETTLE)
        $error("crossing: PLL_TX phase step request waiting for %0d and %0d cycles", cal_step_wait,
               bc_step_wait);
    end
`endif

  // Write side
  entry_t                    entries [CROSSING_DEPTH];
  logic [CROSSING_DEPTH-1:0] filled;
  logic [7:0]                write_count;
  logic [INDEX_BITS-1:0]     write_gray;

  function automatic logic [INDEX_BITS-1:0] to_gray(logic [INDEX_BITS-1:0] value);
    return value ^ (value >> 1);
  endfunction

  function automatic logic [INDEX_BITS-1:0] from_gray(logic [INDEX_BITS-1:0] value);
    logic [INDEX_BITS-1:0] result;
    result[INDEX_BITS-1] = value[INDEX_BITS-1];
    for (int i = INDEX_BITS - 2; i >= 0; i--)
      result[i] = result[i+1] ^ value[i];
    return result;
  endfunction

  always_ff @(posedge rx_clk)
    if (rx_bx_strobe)
      entries[write_count[INDEX_BITS-1:0]] <= '{
        tag:     write_count,
        sync:    rx_sync,
        payload: '{
          code:       rx_code,
          bunch:      rx_bunch,
          orbit:      rx_orbit,
          hbf_start:  rx_hbf_start,
          stf_start:  rx_stf_start,
          hbf_length: rx_hbf_length,
          stf_count:  rx_stf_count
        }
      };

  // Count the writes and publish the index in Gray code
  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      write_count <= '0;
      write_gray  <= '0;
    end else if (rx_bx_strobe) begin
      write_count <= write_count + 1'b1;
      write_gray  <= to_gray(write_count[INDEX_BITS-1:0] + 1'b1);
    end

  always_ff @(posedge rx_clk or posedge rx_alive_rst)
    if (rx_alive_rst)
      filled <= '0;
    else if (rx_bx_strobe)
      filled[write_count[INDEX_BITS-1:0]] <= 1'b1;

  // Status from the other domains
  logic rx_reset_seen;
  logic rx_sync_seen;
  logic rx_falling_seen;
  logic calibrated_tx;
  logic holdover_tx;
  logic links_enable_tx;
  logic use_fall_tx;
  logic park_falling_tx;

  sync_bits #(.WIDTH(3), .RESET_VALUE(3'b100)) rx_status_sync (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   ({rx_rst, rx_sync, rx_frame_falling}),
    .q   ({rx_reset_seen, rx_sync_seen, rx_falling_seen})
  );

  sync_bits #(.WIDTH(5), .RESET_VALUE(5'b01000)) ctrl_status_sync (
    .clk (tx_clk),
    .rst (tx_rst),
    .d   ({calibrated, holdover, links_enable, use_fall, park_falling}),
    .q   ({calibrated_tx, holdover_tx, links_enable_tx, use_fall_tx, park_falling_tx})
  );

  // Read side
  typedef enum logic [1:0] {UNLOCKED, ALIGN, PROBE, LOCKED} read_state_t;

  read_state_t           read_state;
  logic [INDEX_BITS-1:0] pointer_fall;
  logic [INDEX_BITS-1:0] pointer_meta;
  logic [INDEX_BITS-1:0] pointer_seen;
  logic [INDEX_BITS-1:0] pointer_last;
  logic                  pointer_moved;
  logic [3:0]            rx_ok_count;
  logic [WAIT_BITS-1:0]  relock_wait;
  logic                  rx_ok;
  logic [1:0]            bx_phase;
  logic                  read_edge;
  logic                  align_now;
  logic [INDEX_BITS-1:0] read_index;
  logic [7:0]            expected_tag;
  logic                  first_read;
  entry_t                read_entry;
  logic                  read_filled;
  logic                  output_edge;
  logic                  emit;
  logic                  emit_take;
  logic                  emit_lock;
  payload_t              emit_entry;
  logic                  entry_good;
  logic                  lock_now;
  logic                  take_entry;
  logic                  entry_missing;
  logic                  locked_once;
  logic [11:0]           bunch_next;
  logic [11:0]           orbit_last;
  logic                  orbit_wrap;

  assign rx_ok         = !rx_reset_seen && rx_sync_seen;
  assign pointer_moved = pointer_seen != pointer_last;
  assign read_edge     = bx_phase == 2'd2;
  assign align_now     = read_state == ALIGN && rx_ok && pointer_moved;
  assign entry_good    = (read_state == PROBE || read_state == LOCKED) && read_filled &&
                         read_entry.sync && read_entry.tag == expected_tag;
  assign lock_now      = read_state == PROBE && !first_read && entry_good &&
                         (read_entry.payload.code[0] || read_entry.payload.code[1]) && read_entry.payload.bunch == '0;
  assign take_entry    = entry_good && (read_state == LOCKED || lock_now);

  // Sample the write index on the tx_clk edge farther from the rx_clk edge.
  // Both paths reach pointer_meta on the same edge while the rx_clk edge
  // lies within eight steps of the nominal phase.
  always_ff @(negedge tx_clk or posedge tx_rst)
    if (tx_rst)
      pointer_fall <= '0;
    else
      pointer_fall <= write_gray;

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      pointer_meta <= '0;
      pointer_seen <= '0;
      pointer_last <= '0;
    end else begin
      pointer_meta <= use_fall_tx ? pointer_fall : write_gray;
      pointer_seen <= pointer_meta;
      pointer_last <= pointer_seen;
    end

  // Take the entry written before the first index change seen, then one
  // entry per bunch crossing, each tag checked against the own count
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      read_state   <= UNLOCKED;
      rx_ok_count  <= '0;
      read_index   <= '0;
      expected_tag <= '0;
      first_read   <= 1'b0;
      read_filled  <= 1'b0;
      output_edge  <= 1'b0;
      break_count  <= '0;
      relock_wait  <= '0;
    end else begin
      output_edge <= read_edge;
      if (read_edge) begin
        read_filled <= filled[read_index];
        read_index  <= read_index + 1'b1;
      end

      if (!rx_ok || !links_enable_tx)
        rx_ok_count <= '0;
      else if (rx_ok_count != 4'(RX_OK_CYCLES))
        rx_ok_count <= rx_ok_count + 1'b1;

      if (relock_wait != 0)
        relock_wait <= relock_wait - 1'b1;

      case (read_state)
        UNLOCKED:
          if (rx_ok_count == 4'(RX_OK_CYCLES) && relock_wait == 0)
            read_state <= ALIGN;

        ALIGN:
          if (!rx_ok) begin
            read_state <= UNLOCKED;
          end else if (align_now) begin
            read_index <= from_gray(pointer_seen) - INDEX_BITS'(1 + READ_BACK_BX);
            first_read <= 1'b1;
            read_state <= PROBE;
          end

        PROBE, LOCKED:
          if (!rx_ok) begin
            read_state <= UNLOCKED;
          end else if (output_edge) begin
            if (first_read) begin
              first_read   <= 1'b0;
              expected_tag <= read_entry.tag + 1'b1;
            end else begin
              expected_tag <= expected_tag + 1'b1;
              if (!entry_good) begin
                read_state <= UNLOCKED;

                // Count a break of the lock, and align again only once a
                // clock loss that stopped the writes would have reached the
                // monitor
                if (read_state == LOCKED) begin
                  relock_wait <= WAIT_BITS'(RELOCK_WAIT_CYCLES);
                  if (break_count != '1)
                    break_count <= break_count + 1'b1;
                end
              end else if (lock_now) begin
                read_state <= LOCKED;
              end
            end
          end

        default: read_state <= UNLOCKED;
      endcase
    end

  always_ff @(posedge tx_clk)
    if (read_edge)
      read_entry <= entries[read_index];

  // Register the entry checks before the outputs
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      emit      <= 1'b0;
      emit_take <= 1'b0;
      emit_lock <= 1'b0;
    end else begin
      emit      <= output_edge;
      emit_take <= output_edge && take_entry;
      emit_lock <= output_edge && lock_now;
    end

  always_ff @(posedge tx_clk)
    if (output_edge)
      emit_entry <= read_entry.payload;

  // Bunch phase, counters and outputs, kept through tx resets
  logic [7:0]  orbit_in_hbf;
  logic [15:0] hbf_in_stf;
  logic [7:0]  hbf_length_now;
  logic [15:0] stf_count_now;
  logic        settings_seen;
  logic [7:0]  next_orbit_in_hbf;
  logic [15:0] next_hbf_in_stf;


  always_ff @(posedge tx_clk or posedge tx_timing_rst)
    if (tx_timing_rst) begin
      bx_phase       <= '0;
      orbit_last     <= ORBIT_LENGTH_DEFAULT - 1'b1;
      orbit_wrap     <= 1'b0;
      bunch_next     <= 12'd1;
      tx_bx_strobe   <= 1'b0;
      tx_code        <= '0;
      tx_bc0         <= 1'b0;
      tx_bunch       <= '0;
      tx_bunch_jump  <= 1'b0;
      tx_orbit       <= '0;
      tx_hbf_start   <= 1'b1;
      tx_stf_start   <= 1'b1;
      orbit_in_hbf   <= '0;
      hbf_in_stf     <= '0;
      next_orbit_in_hbf <= '0;
      next_hbf_in_stf   <= '0;
      hbf_length_now <= 8'd1;
      stf_count_now  <= 16'd1;
      settings_seen  <= 1'b0;
      locked_once    <= 1'b0;
    end else begin
      // The count moves once per bunch crossing, so its successor can be
      // registered ahead of use
      orbit_last <= orbit_length - 1'b1;
      orbit_wrap <= tx_bunch >= orbit_last;
      bunch_next <= (tx_bunch >= orbit_last) ? '0 : tx_bunch + 1'b1;
      next_orbit_in_hbf <= (orbit_in_hbf + 1'b1 >= hbf_length_now) ? '0 : orbit_in_hbf + 1'b1;
      next_hbf_in_stf   <= (hbf_in_stf + 1'b1 >= stf_count_now) ? '0 : hbf_in_stf + 1'b1;

      if (align_now)
        bx_phase <= ALIGN_PHASE;
      else
        bx_phase <= read_edge ? 2'd0 : bx_phase + 1'b1;

      if (!settings_seen) begin
        hbf_length_now <= (hbf_length_default == 0) ? 8'd1 : hbf_length_default;
        stf_count_now  <= (stf_count_default == 0) ? 16'd1 : stf_count_default;
      end

      tx_bx_strobe <= emit;
      if (emit) begin
        tx_code <= emit_take ? emit_entry.code : '0;
        if (emit_take) begin
          tx_bunch     <= emit_entry.bunch;
          tx_bc0       <= emit_entry.bunch == '0;
          tx_bunch_jump <= emit_lock && emit_entry.bunch != bunch_next;
          tx_orbit     <= emit_entry.orbit;
          tx_hbf_start <= emit_entry.hbf_start;
          tx_stf_start <= emit_entry.stf_start;
          if (emit_entry.bunch == '0) begin
            if (emit_entry.hbf_start)
              orbit_in_hbf <= '0;
            if (emit_entry.stf_start)
              hbf_in_stf <= '0;
          end
          hbf_length_now <= (emit_entry.hbf_length == 0) ? 8'd1 : emit_entry.hbf_length;
          stf_count_now  <= (emit_entry.stf_count == 0) ? 16'd1 : emit_entry.stf_count;
          settings_seen  <= 1'b1;
        end else begin
          tx_bunch <= bunch_next;
          tx_bc0   <= orbit_wrap;
          tx_bunch_jump <= 1'b0;
          if (orbit_wrap) begin
            tx_orbit     <= tx_orbit + 1'b1;
            orbit_in_hbf <= next_orbit_in_hbf;
            tx_hbf_start <= next_orbit_in_hbf == 0;
            if (next_orbit_in_hbf == 0) begin
              hbf_in_stf   <= next_hbf_in_stf;
              tx_stf_start <= next_hbf_in_stf == 0;
            end else begin
              tx_stf_start <= 1'b0;
            end
          end
        end
      end

      // Compare relocks with the free-running count only within one
      // calibration
      if (emit_lock)
        locked_once <= 1'b1;
      else if (read_state == UNLOCKED && !calibrated_tx)
        locked_once <= 1'b0;
    end

  assign tx_hbf_length  = hbf_length_now;
  assign tx_stf_count   = stf_count_now;
  assign gearbox_offset = GEARBOX_OFFSET;

  // Latency monitor
  logic [3:0] expected_word;
  logic       sampler_wrong;
  logic       sampler_miss;
  logic       sampler_changed;
  logic       frame_changed;
  logic       arrival_changed;
  logic       bunch_changed;
  logic       monitor_change;
  logic       alarm;

  assign expected_word  = (4'(PARK_OFFSET + (park_falling_tx ? 8 : 0)) < 4'd8) ? WORD_HIGH
                                                                              : ~WORD_HIGH;
  // Judge the sampler word only in a bunch crossing whose entry is taken. A
  // stopped recovered clock shows in the word long before the loss detector
  // reports it, but it stops the writes as well, so at most one judged word
  // is wrong.
  assign sampler_wrong  = output_edge && take_entry && sampler_word != expected_word;

  // An rx reset clears the write index at once, and its own synchronizer can
  // report it a cycle after the index jump is seen, so the checks of the rx
  // side count only while rx_ok still holds in the cycle after them
  assign monitor_change = calibrated_tx && !alarm &&
                          (sampler_changed ||
                           (rx_ok && (frame_changed || arrival_changed || bunch_changed)));

  // Register each check for one cycle. A sample word counts as changed only
  // when two bunch crossings in a row disagree, so one sample resolved late
  // near the window is not a change.
  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      sampler_miss    <= 1'b0;
      sampler_changed <= 1'b0;
      frame_changed   <= 1'b0;
      arrival_changed <= 1'b0;
      bunch_changed   <= 1'b0;
      alarm           <= 1'b0;
    end else begin
      if (output_edge)
        sampler_miss <= sampler_wrong;
      sampler_changed <= sampler_wrong && sampler_miss;
      frame_changed   <= output_edge && rx_ok && rx_falling_seen != park_falling_tx;
      arrival_changed <= pointer_moved && bx_phase != ARRIVE_PHASE &&
                         (read_state == LOCKED || (align_now && locked_once));
      bunch_changed   <= emit &&
                         ((emit_take && !emit_lock && emit_entry.bunch != bunch_next) ||
                          (emit_lock && locked_once && !orbit_wrap));
      if (!calibrated_tx)
        alarm <= 1'b0;
      else if (monitor_change)
        alarm <= 1'b1;
    end

  always_ff @(posedge tx_clk or posedge tx_timing_rst)
    if (tx_timing_rst)
      latency_change_count <= '0;
    else if (monitor_change && latency_change_count != '1)
      latency_change_count <= latency_change_count + 1'b1;

  // Busy and run signals, busy while in reset. The throttle registers busy
  // twice before it meets the strobe, so an entry that will fail its check
  // is found at read_edge, a cycle before read_entry, to mark its own bunch
  // crossing busy.
  assign entry_missing = read_edge && read_state == LOCKED &&
                         !(filled[read_index] && entries[read_index].sync &&
                           entries[read_index].tag == expected_tag);

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      busy_holdover    <= 1'b1;
      busy_calibration <= 1'b1;
      busy_downlink    <= 1'b1;
      links_run        <= 1'b0;
    end else begin
      busy_holdover    <= holdover_tx;
      busy_calibration <= !calibrated_tx || alarm || monitor_change;
      busy_downlink    <= !rx_ok || read_state != LOCKED || entry_missing;
      links_run        <= links_enable_tx;
    end

  assign locked = read_state == LOCKED;

  // Report lock and alarm to the sequencer
  sync_bits #(.WIDTH(2)) status_sync (
    .clk (ctrl_clk),
    .rst (ctrl_rst),
    .d   ({alarm, locked}),
    .q   ({alarm_ctrl, locked_ctrl})
  );

endmodule
