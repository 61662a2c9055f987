// Trigger and timing concentrator

module ttc_top
  import ttc_pkg::*;
#(
  parameter logic [31:0] IMAGE_ID       = 32'h5254_0001,
  parameter bit          GOLDEN         = 1'b0,
  parameter int          RECONFIG_DELAY = 50_000,
  // Good frequency windows before the recovered clock counts as present,
  // and BX per bunch clock phase measurement. Only the long simulation run
  // lowers them, to shorten every bring-up.
  parameter int PRESENT_WINDOWS = RETURN_WINDOWS,
  parameter int BC_MEASURE_BX   = MEASURE_BX,
  parameter int REPEAT_LIFETIME_CYCLES = 62_500_000,
  parameter int PHY_RESET_CYCLES       = 500_000
) (
  // The recovered clock is also the data input of the tx phase sampler
  /* verilator lint_off SYNCASYNCNET */
  input  logic        onu_clk,
  /* verilator lint_on SYNCASYNCNET */
  input  logic [1:0]  onu_data,
  output logic        upstream_tx,
  output logic [15:0] link_tx,
  input  logic [15:0] link_rx,
  input  logic        osc_25m,
  output logic        bc_clk_mon,

  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,
  input  logic        rgmii_rxc,
  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        mdc,
  inout  wire         mdio,
  output logic        phy_reset_n,

  input  logic        reset_n,
  output logic [3:0]  status_led,
  output wire         reconfig_n,

  output logic        flash_cs_n,
  output logic        flash_mosi,
  // The flash updater is not built yet
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic        flash_miso,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic        flash_wp_n,
  output logic        flash_hold_n
);

  // Clocks
  logic       rx_eclk;
  logic       rx_clk;
  logic       tx_eclk;
  logic       tx_clk;
  logic       bc_clk;
  logic       ctrl_clk;
  logic       local_pll_lock;
  logic       tx_pll_lock;
  logic       hold_pll_lock;
  logic       rx_divider_slip;
  logic       rx_stop;
  logic       rx_div_reset;
  logic       ref_hold;
  logic       tx_pll_reset;
  logic       tx_stop;
  logic       tx_div_reset;
  logic [1:0] phase_select;
  logic       phase_dir;
  logic       phase_step;
  logic       phase_load;

  logic       eth_rx_clk;
  logic       eth_tx_clk;
  logic       eth_tx_clk90;

  // The holdover reference has no user in the fabric
  /* verilator lint_off UNUSEDSIGNAL */
  logic       hold_clk;
  /* verilator lint_on UNUSEDSIGNAL */

  // The PHY's receive clock goes from its PCLK pad to a global clock
  assign eth_rx_clk = rgmii_rxc;

  ttc_clocks clocks (
    .onu_clk         (onu_clk),
    .osc_25m         (osc_25m),
    .rx_stop         (rx_stop),
    .rx_div_reset    (rx_div_reset),
    .rx_align        (rx_divider_slip),
    .rx_eclk         (rx_eclk),
    .rx_clk          (rx_clk),
    .ref_hold        (ref_hold),
    .tx_pll_reset    (tx_pll_reset),
    .tx_phase_select (phase_select),
    .tx_phase_dir    (phase_dir),
    .tx_phase_step   (phase_step),
    .tx_phase_load   (phase_load),
    .tx_pll_lock     (tx_pll_lock),
    .tx_stop         (tx_stop),
    .tx_div_reset    (tx_div_reset),
    .tx_align        (1'b0),
    .tx_eclk         (tx_eclk),
    .tx_clk          (tx_clk),
    .bc_clk          (bc_clk),
    .hold_clk        (hold_clk),
    .hold_pll_lock   (hold_pll_lock),
    .ctrl_clk        (ctrl_clk),
    .eth_tx_clk      (eth_tx_clk),
    .eth_tx_clk90    (eth_tx_clk90),
    .local_pll_lock  (local_pll_lock)
  );

  // Resets
  logic hard_reset;
  logic ctrl_hard_rst;
  logic ctrl_soft_reset;
  logic ctrl_rst;
  logic rx_alive_rst;
  logic rx_rst;
  logic tx_rst;
  logic tx_io_rst;
  logic tx_timing_rst;
  logic seq_rx_reset;
  logic seq_tx_reset;
  logic seq_tx_io_reset;

  assign hard_reset = !reset_n || !local_pll_lock;

  reset_sync ctrl_hard_reset_sync (.clk (ctrl_clk), .rst_in (hard_reset), .rst_out (ctrl_hard_rst));
  reset_sync ctrl_reset_sync (
    .clk (ctrl_clk), .rst_in (ctrl_hard_rst || ctrl_soft_reset), .rst_out (ctrl_rst)
  );
  reset_sync rx_alive_reset_sync (.clk (rx_clk), .rst_in (hard_reset), .rst_out (rx_alive_rst));
  reset_sync rx_reset_sync (.clk (rx_clk), .rst_in (seq_rx_reset), .rst_out (rx_rst));
  reset_sync tx_reset_sync (.clk (tx_clk), .rst_in (seq_tx_reset), .rst_out (tx_rst));

  // Copy the tx reset for each unit, one cycle later everywhere
  // The link block and the Ethernet unit copy it again for their own parts,
  // from the same synchronizer, so that every tx unit leaves reset together.
  logic crossing_tx_rst;
  logic registers_tx_rst;
  logic top_tx_rst;

  reset_copy crossing_tx_reset  (.clk (tx_clk), .rst_in (tx_rst), .rst_out (crossing_tx_rst));
  reset_copy registers_tx_reset (.clk (tx_clk), .rst_in (tx_rst), .rst_out (registers_tx_rst));
  reset_copy top_tx_reset       (.clk (tx_clk), .rst_in (tx_rst), .rst_out (top_tx_rst));
  reset_sync tx_io_reset_sync (.clk (tx_clk), .rst_in (seq_tx_io_reset), .rst_out (tx_io_rst));

  // Copy the tx I/O reset for the crossing and the phase sampler, and in the
  // link block for each link's I/O cells, since its loads sit on both sides
  logic crossing_io_rst;
  logic sampler_io_rst;

  reset_copy crossing_io_reset (.clk (tx_clk), .rst_in (tx_io_rst), .rst_out (crossing_io_rst));
  reset_copy sampler_io_reset  (.clk (tx_clk), .rst_in (tx_io_rst), .rst_out (sampler_io_rst));
  reset_sync tx_timing_reset_sync (.clk (tx_clk), .rst_in (ctrl_rst), .rst_out (tx_timing_rst));

  // Hold the PHY and the eth domains in reset after a hard reset
  // PHY_RESET_CYCLES of ctrl_clk give the PHY its minimum reset time; the
  // testbench shortens it.
  logic        phy_hold;
  logic [$clog2(PHY_RESET_CYCLES + 1)-1:0] phy_timer;

  always_ff @(posedge ctrl_clk or posedge ctrl_hard_rst)
    if (ctrl_hard_rst) begin
      phy_timer <= '0;
      phy_hold  <= 1'b1;
    end else if (phy_hold) begin
      phy_timer <= phy_timer + 1'b1;
      phy_hold  <= phy_timer < ($bits(phy_timer))'(PHY_RESET_CYCLES - 1);
    end

  assign phy_reset_n = !phy_hold;

  // eth domain resets
  logic eth_rx_soft_reset;
  logic eth_tx_soft_reset;
  logic eth_rx_rst;
  logic eth_tx_rst;

  reset_sync eth_rx_reset_sync (
    .clk (eth_rx_clk), .rst_in (hard_reset || phy_hold || eth_rx_soft_reset), .rst_out (eth_rx_rst)
  );
  reset_sync eth_tx_reset_sync (
    .clk (eth_tx_clk), .rst_in (hard_reset || phy_hold || eth_tx_soft_reset), .rst_out (eth_tx_rst)
  );

  // Configuration into the rx and tx domains
  logic [3:0]  slot_number;
  logic [11:0] orbit_length;
  logic [7:0]  hbf_length;
  logic [15:0] hbf_per_stf;
  logic [3:0]  slot_number_rx;
  logic [11:0] orbit_length_rx;
  logic [7:0]  hbf_length_rx;
  logic [15:0] hbf_per_stf_rx;
  logic [11:0] orbit_length_tx;
  logic [7:0]  hbf_length_tx;
  logic [15:0] hbf_per_stf_tx;

  sync_bits #(
    .WIDTH       (40),
    .WORD        (1'b1),
    .RESET_VALUE ({4'd0, ORBIT_LENGTH_DEFAULT, HBF_LENGTH_DEFAULT, HBF_PER_STF_DEFAULT})
  ) config_rx_sync (
    .clk (rx_clk),
    .rst (rx_alive_rst),
    .d   ({slot_number, orbit_length, hbf_length, hbf_per_stf}),
    .q   ({slot_number_rx, orbit_length_rx, hbf_length_rx, hbf_per_stf_rx})
  );

  sync_bits #(
    .WIDTH       (36),
    .WORD        (1'b1),
    .RESET_VALUE ({ORBIT_LENGTH_DEFAULT, HBF_LENGTH_DEFAULT, HBF_PER_STF_DEFAULT})
  ) config_tx_sync (
    .clk (tx_clk),
    .rst (tx_timing_rst),
    .d   ({orbit_length, hbf_length, hbf_per_stf}),
    .q   ({orbit_length_tx, hbf_length_tx, hbf_per_stf_tx})
  );

  // Downlink
  logic        rx_bx_strobe;
  // Only bit 0 is used: the first bit falls one UI after the rx_clk edge
  /* verilator lint_off UNUSEDSIGNAL */
  logic [1:0]  rx_frame_start_cycle;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [15:0] rx_code;
  logic [11:0] rx_bunch;
  logic [31:0] rx_orbit;
  logic        rx_hbf_start;
  logic        rx_stf_start;
  logic [7:0]  rx_hbf_length;
  logic [15:0] rx_stf_count;
  logic        rx_sync;
  logic        rx_command_valid;
  logic [7:0]  rx_command;
  logic [15:0] rx_command_argument;
  logic [31:0] crc_error_count;
  logic [31:0] suspect_count;
  logic [31:0] multi_hot_count;
  logic [31:0] orbit_mismatch_count;
  logic [31:0] hb_mismatch_count;

  rx_unit downlink (
    .rx_eclk              (rx_eclk),
    .rx_clk               (rx_clk),
    .rx_rst               (rx_rst),
    .rx_ddr_reset         (rx_div_reset),
    .onu_data             (onu_data),
    .rx_divider_slip      (rx_divider_slip),
    .slot_number          (slot_number_rx),
    .orbit_length         (orbit_length_rx),
    .hbf_length_default   (hbf_length_rx),
    .hbf_per_stf_default  (hbf_per_stf_rx),
    .rx_bx_strobe         (rx_bx_strobe),
    .rx_frame_start_cycle (rx_frame_start_cycle),
    .rx_code              (rx_code),
    .rx_bunch             (rx_bunch),
    .rx_orbit             (rx_orbit),
    .rx_hbf_start         (rx_hbf_start),
    .rx_stf_start         (rx_stf_start),
    .rx_hbf_length        (rx_hbf_length),
    .rx_stf_count         (rx_stf_count),
    .rx_sync              (rx_sync),
    .rx_command_valid     (rx_command_valid),
    .rx_command           (rx_command),
    .rx_command_argument  (rx_command_argument),
    .crc_error_count      (crc_error_count),
    .suspect_count        (suspect_count),
    .multi_hot_count      (multi_hot_count),
    .orbit_mismatch_count (orbit_mismatch_count),
    .hb_mismatch_count    (hb_mismatch_count)
  );

  // Keep the last slot command for the registers
  logic [7:0]  command_count;
  logic [23:0] last_command;

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      command_count <= '0;
      last_command  <= '0;
    end else if (rx_command_valid) begin
      command_count <= command_count + 1'b1;
      last_command  <= {rx_command, rx_command_argument};
    end

  // Sequencer
  logic              cal_start;
  logic              bc_start;
  logic              cal_enable;
  logic              bc_enable;
  logic              position_clear;
  logic              cal_done;
  logic              cal_fail;
  logic              cal_busy;
  logic              bc_done;
  logic              bc_fail;
  logic              bc_busy;
  logic              crossing_locked;
  logic              monitor_alarm;
  logic              calibrated;
  logic              holdover;
  logic              links_enable;
  logic              tx_locked_ctrl;
  logic              hold_locked_ctrl;
  logic              rx_present;
  logic              rx_lost;
  logic [12:0]       rx_frequency;
  logic [4:0]        state_code;
  logic [15:0]       cal_count;
  logic [15:0]       cal_fail_count;
  logic [15:0]       holdover_count;
  logic              rx_available;
  logic              tx_available;
  logic              rx_soft_reset;
  logic              tx_soft_reset;
  logic              links_drain;

  sequencer #(
    .PRESENT_WINDOWS (PRESENT_WINDOWS)
  ) sequence_control (
    .ctrl_clk        (ctrl_clk),
    .ctrl_rst        (ctrl_rst),
    .rx_clk          (rx_clk),
    .rx_alive_rst    (rx_alive_rst),
    .rx_sync         (rx_sync),
    .tx_pll_lock     (tx_pll_lock),
    .hold_pll_lock   (hold_pll_lock),
    .rx_stop         (rx_stop),
    .rx_div_reset    (rx_div_reset),
    .ref_hold        (ref_hold),
    .tx_pll_reset    (tx_pll_reset),
    .tx_stop         (tx_stop),
    .tx_div_reset    (tx_div_reset),
    .rx_reset        (seq_rx_reset),
    .tx_reset        (seq_tx_reset),
    .tx_io_reset     (seq_tx_io_reset),
    .rx_available    (rx_available),
    .tx_available    (tx_available),
    .rx_soft_reset   (rx_soft_reset),
    .tx_soft_reset   (tx_soft_reset),
    .cal_start       (cal_start),
    .bc_start        (bc_start),
    .cal_enable      (cal_enable),
    .bc_enable       (bc_enable),
    .position_clear  (position_clear),
    .cal_done        (cal_done),
    .cal_fail        (cal_fail),
    .bc_done         (bc_done),
    .bc_fail         (bc_fail),
    .crossing_locked (crossing_locked),
    .monitor_alarm   (monitor_alarm),
    .calibrated      (calibrated),
    .holdover        (holdover),
    .links_enable    (links_enable),
    .links_drain     (links_drain),
    .tx_locked       (tx_locked_ctrl),
    .hold_locked     (hold_locked_ctrl),
    .rx_present      (rx_present),
    .rx_lost         (rx_lost),
    .rx_frequency    (rx_frequency),
    .state_code      (state_code),
    .cal_count       (cal_count),
    .cal_fail_count  (cal_fail_count),
    .holdover_count  (holdover_count)
  );

  // tx phase sampler in the I/O cell of the onu_clk pad
  // The sampler is given to nextpnr as a packed I/O cell, because its packer
  // refuses an IDDRX2F on a pad that also feeds the clock network. The
  // settings are those the packer gives an IDDRX2F, and the BEL must be the
  // I/O logic of the onu_clk pad. Q0 and Q2 are the samples of rising edges.
  logic [3:0] sampled;

  (* BEL = "X0/Y44/IOLOGICA" *)
  IOLOGIC #(
    .MODE                      ("IDDRXN"),
    .\IDDRXN.MODE              ("IDDRX2"),
    .GSR                       ("ENABLED"),
    .CLKIMUX                   ("CLK"),
    .CLKOMUX                   ("CLK"),
    .LSRIMUX                   ("LSRMUX"),
    .LSROMUX                   ("0"),
    .LSRMUX                    ("LSR"),
    .\DELAY.OUTDEL             ("DISABLED"),
    .\DELAY.DEL_VALUE          (7'd0),
    .\DELAY.WAIT_FOR_EDGE      ("DISABLED"),
    .\ODDRXN.MODE              ("NONE"),
    .\MIDDRX.MODE              ("NONE"),
    .\MODDRX.MODE              ("NONE"),
    .\MTDDRX.MODE              ("NONE"),
    .IOLTOMUX                  ("NONE"),
    .\MTDDRX.DQSW_INVERT       ("DISABLED"),
    .\MTDDRX.REGSET            ("RESET"),
    .\MIDDRX_MODDRX.WRCLKMUX   ("NONE")
  ) phase_sampler (
    .PADDI   (onu_clk),
    .CLK     (tx_clk),
    .ECLK    (tx_eclk),
    .LSR     (sampler_io_rst),
    .SLIP    (1'b0),
    .RXDATA3 (sampled[3]),
    .RXDATA2 (sampled[2]),
    .RXDATA1 (sampled[1]),
    .RXDATA0 (sampled[0])
  );

  // Phase alignment and fixed-latency crossing
  logic              tx_bx_strobe;
  logic [15:0]       tx_code;
  logic              tx_bc0;
  logic [11:0]       tx_bunch;
  logic              tx_bunch_jump;
  logic [31:0]       tx_orbit;
  logic              tx_hbf_start;
  logic              tx_stf_start;
  logic [7:0]        tx_hbf_length;
  logic [15:0]       tx_stf_count;
  logic              gearbox_offset;
  logic              links_run;
  logic              ctrl_drain;
  logic              links_drained;
  logic              links_strobe;
  logic              busy_holdover;
  logic              busy_calibration;
  logic              busy_downlink;
  logic              tx_locked;
  logic [15:0]       latency_change_count;
  logic [15:0]       break_count;
  logic [4:0]        eclk_position;
  logic [4:0]        park;
  logic              park_valid;
  logic              park_falling;
  logic [3:0]        edge_step;
  logic [4:0]        zero_step;
  logic signed [6:0] theta;
  logic [3:0]        decision_margin;
  logic              use_fall;
  logic [3:0]        reference_word;
  logic [6:0]        bc_position;

  crossing #(
    .BC_MEASURE_BX (BC_MEASURE_BX)
  ) crossing (
    .ctrl_clk             (ctrl_clk),
    .ctrl_rst             (ctrl_rst),
    .cal_start            (cal_start),
    .cal_enable           (cal_enable),
    .cal_keep             (1'b1),
    .bc_start             (bc_start),
    .bc_enable            (bc_enable),
    .position_clear       (position_clear),
    .calibrated           (calibrated),
    .holdover             (holdover),
    .links_enable         (links_enable),
    .cal_done             (cal_done),
    .cal_fail             (cal_fail),
    .cal_busy             (cal_busy),
    .bc_done              (bc_done),
    .bc_fail              (bc_fail),
    .bc_busy              (bc_busy),
    .eclk_position        (eclk_position),
    .park                 (park),
    .park_valid           (park_valid),
    .park_falling         (park_falling),
    .edge_step            (edge_step),
    .zero_step            (zero_step),
    .theta                (theta),
    .decision_margin      (decision_margin),
    .use_fall             (use_fall),
    .reference_word       (reference_word),
    .bc_position          (bc_position),
    .locked_ctrl          (crossing_locked),
    .alarm_ctrl           (monitor_alarm),
    .phase_select         (phase_select),
    .phase_dir            (phase_dir),
    .phase_step           (phase_step),
    .phase_load           (phase_load),
    .rx_clk               (rx_clk),
    .rx_rst               (rx_rst),
    .rx_alive_rst         (rx_alive_rst),
    .rx_bx_strobe         (rx_bx_strobe),
    .rx_frame_falling     (rx_frame_start_cycle[0]),
    .rx_code              (rx_code),
    .rx_bunch             (rx_bunch),
    .rx_orbit             (rx_orbit),
    .rx_hbf_start         (rx_hbf_start),
    .rx_stf_start         (rx_stf_start),
    .rx_hbf_length        (rx_hbf_length),
    .rx_stf_count         (rx_stf_count),
    .rx_sync              (rx_sync),
    .tx_clk               (tx_clk),
    .tx_rst               (crossing_tx_rst),
    .tx_base_rst          (crossing_io_rst),
    .tx_timing_rst        (tx_timing_rst),
    .sampled              (sampled),
    .bc_clk               (bc_clk),
    .orbit_length         (orbit_length_tx),
    .hbf_length_default   (hbf_length_tx),
    .stf_count_default    (hbf_per_stf_tx),
    .tx_bx_strobe         (tx_bx_strobe),
    .tx_code              (tx_code),
    .tx_bc0               (tx_bc0),
    .tx_bunch             (tx_bunch),
    .tx_bunch_jump        (tx_bunch_jump),
    .tx_orbit             (tx_orbit),
    .tx_hbf_start         (tx_hbf_start),
    .tx_stf_start         (tx_stf_start),
    .tx_hbf_length        (tx_hbf_length),
    .tx_stf_count         (tx_stf_count),
    .gearbox_offset       (gearbox_offset),
    .links_run            (links_run),
    .busy_holdover        (busy_holdover),
    .busy_calibration     (busy_calibration),
    .busy_downlink        (busy_downlink),
    .locked               (tx_locked),
    .latency_change_count (latency_change_count),
    .break_count          (break_count)
  );

  // Front-end links, return links and upstream
  logic        card_busy;
  logic [15:0] link_sync;
  logic [15:0] link_scanning;
  logic        link_reg_valid;
  logic        link_reg_write;
  logic [11:0] link_reg_addr;
  logic [31:0] link_reg_wdata;
  logic        link_reg_ready;
  logic [31:0] link_reg_rdata;
  logic        link_reg_error;

  logic        accepted;
  logic [4:0]  accepted_index;
  logic        rejected;
  logic        framers_open;
  logic        sc_req_open;
  logic        sc_req_valid;
  logic [15:0] sc_req_space;
  logic [3:0]  sc_req_link;
  logic [7:0]  sc_req_op;
  logic [15:0] sc_req_addr;
  logic [31:0] sc_req_data;
  logic [7:0]  sc_req_seq;
  logic        sc_rep_valid;
  logic        sc_rep_ready;
  logic [3:0]  sc_rep_link;
  logic [7:0]  sc_rep_seq;
  logic [3:0]  sc_rep_status;
  logic [31:0] sc_rep_data;
  logic        rec_valid;
  logic        rec_ready;
  logic [3:0]  rec_link;
  logic [1:0]  rec_type;
  logic [35:0] rec_data;

  // Drain the links: no frame starts, so the one in flight leaves whole
  // before a reset or a stop can cut it
  logic drain_request;
  logic reconfig_drain;

  always_ff @(posedge ctrl_clk or posedge ctrl_hard_rst)
    if (ctrl_hard_rst)
      drain_request <= 1'b1;
    else
      drain_request <= links_drain || ctrl_drain || reconfig_drain;

  sync_bits #(.WIDTH(1), .RESET_VALUE(1'b1)) drain_sync (
    .clk (tx_clk), .rst (top_tx_rst), .d (drain_request), .q (links_drained)
  );

  assign links_strobe = tx_bx_strobe && !links_drained;

  // Let the link senders send only while the framers have request slots and
  // the links are not draining
  always_ff @(posedge tx_clk or posedge top_tx_rst)
    if (top_tx_rst)
      sc_req_open <= 1'b0;
    else
      sc_req_open <= framers_open && !links_drained;

  // One slow-control message per link is in flight at a time, so the framer
  // queues stay short. The 256-deep request queues are in the Ethernet unit.
  ttc_links #(
    .QUEUE_DEPTH (16)
  ) links (
    .tx_clk           (tx_clk),
    .tx_sclk_right    (tx_clk),
    .tx_eclk_left     (tx_eclk),
    .tx_eclk_right    (tx_eclk),
    .tx_rst           (tx_rst),
    .io_reset         (tx_io_rst),
    .link_tx          (link_tx),
    .link_rx          (link_rx),
    .upstream_tx      (upstream_tx),
    .tx_bx_strobe     (links_strobe),
    .tx_code          (tx_code),
    .tx_bc0           (tx_bc0),
    .tx_bunch         (tx_bunch),
    .tx_bunch_jump    (tx_bunch_jump),
    .tx_orbit         (tx_orbit),
    .tx_hbf_start     (tx_hbf_start),
    .tx_stf_start     (tx_stf_start),
    .tx_hbf_length    (tx_hbf_length),
    .tx_stf_count     (tx_stf_count),
    .gearbox_offset   (gearbox_offset),
    .links_run        (links_run),
    .busy_holdover    (busy_holdover),
    .busy_calibration (busy_calibration),
    .busy_downlink    (busy_downlink),
    .card_busy        (card_busy),
    .accepted         (accepted),
    .accepted_index   (accepted_index),
    .rejected         (rejected),
    .link_sync        (link_sync),
    .link_scanning    (link_scanning),
    .reg_valid        (link_reg_valid),
    .reg_write        (link_reg_write),
    .reg_addr         (link_reg_addr),
    .reg_wdata        (link_reg_wdata),
    .reg_ready        (link_reg_ready),
    .reg_rdata        (link_reg_rdata),
    .reg_error        (link_reg_error),
    .framers_open     (framers_open),
    .sc_req_valid     (sc_req_valid),
    .sc_req_space     (sc_req_space),
    .sc_req_link      (sc_req_link),
    .sc_req_op        (sc_req_op),
    .sc_req_addr      (sc_req_addr),
    .sc_req_data      (sc_req_data),
    .sc_req_seq       (sc_req_seq),
    .sc_rep_valid     (sc_rep_valid),
    .sc_rep_ready     (sc_rep_ready),
    .sc_rep_link      (sc_rep_link),
    .sc_rep_seq       (sc_rep_seq),
    .sc_rep_status    (sc_rep_status),
    .sc_rep_data      (sc_rep_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_link         (rec_link),
    .rec_type         (rec_type),
    .rec_data         (rec_data)
  );

  // Ethernet unit
  logic        eth_bus_valid;
  logic        eth_bus_write;
  logic [15:0] eth_bus_addr;
  logic [31:0] eth_bus_wdata;
  logic        eth_bus_ready;
  logic [31:0] eth_bus_rdata;
  logic        eth_bus_error;
  logic        eth_bus_timeout;

  eth_unit #(
    .REPEAT_LIFETIME_CYCLES (REPEAT_LIFETIME_CYCLES)
  ) ethernet (
    .eth_rx_clk       (eth_rx_clk),
    .eth_rx_rst       (eth_rx_rst),
    .eth_tx_clk       (eth_tx_clk),
    .eth_tx_clk90     (eth_tx_clk90),
    .eth_tx_rst       (eth_tx_rst),
    .tx_clk           (tx_clk),
    .tx_rst           (tx_rst),
    .tx_timing_rst    (tx_timing_rst),
    .ctrl_clk         (ctrl_clk),
    .ctrl_hard_rst    (ctrl_hard_rst),
    .rgmii_rx_ctl     (rgmii_rx_ctl),
    .rgmii_rxd        (rgmii_rxd),
    .rgmii_txc        (rgmii_txc),
    .rgmii_tx_ctl     (rgmii_tx_ctl),
    .rgmii_txd        (rgmii_txd),
    .bus_valid        (eth_bus_valid),
    .bus_write        (eth_bus_write),
    .bus_addr         (eth_bus_addr),
    .bus_wdata        (eth_bus_wdata),
    .bus_ready        (eth_bus_ready),
    .bus_rdata        (eth_bus_rdata),
    .bus_error        (eth_bus_error),
    .bus_timeout      (eth_bus_timeout),
    .sc_req_open      (sc_req_open),
    .sc_req_valid     (sc_req_valid),
    .sc_req_space     (sc_req_space),
    .sc_req_link      (sc_req_link),
    .sc_req_op        (sc_req_op),
    .sc_req_addr      (sc_req_addr),
    .sc_req_data      (sc_req_data),
    .sc_req_seq       (sc_req_seq),
    .sc_rep_valid     (sc_rep_valid),
    .sc_rep_ready     (sc_rep_ready),
    .sc_rep_link      (sc_rep_link),
    .sc_rep_seq       (sc_rep_seq),
    .sc_rep_status    (sc_rep_status),
    .sc_rep_data      (sc_rep_data),
    .rec_valid        (rec_valid),
    .rec_ready        (rec_ready),
    .rec_link         (rec_link),
    .rec_type         (rec_type),
    .rec_data         (rec_data),
    .tx_bx_strobe     (tx_bx_strobe),
    .tx_bc0           (tx_bc0),
    .links_strobe     (links_strobe),
    .tx_bunch         (tx_bunch),
    .tx_orbit         (tx_orbit),
    .card_busy        (card_busy),
    .busy_holdover    (busy_holdover),
    .busy_calibration (busy_calibration),
    .busy_downlink    (busy_downlink),
    .accepted         (accepted),
    .rejected         (rejected),
    .accepted_index   (accepted_index)
  );

  // Register bus
  logic        bus_valid;
  logic        bus_write;
  logic [15:0] bus_addr;
  logic [31:0] bus_wdata;
  logic        bus_ready;
  logic [31:0] bus_rdata;
  logic        bus_error;
  logic [31:0] ctrl_status [CTRL_STATUS_WORDS];
  logic [31:0] rx_status [RX_STATUS_WORDS];
  logic [31:0] tx_status [TX_STATUS_WORDS];

  regbus_tap tap (
    .ctrl_clk  (ctrl_clk),
    .ctrl_rst  (ctrl_hard_rst),
    .bus_valid (bus_valid),
    .bus_write (bus_write),
    .bus_addr  (bus_addr),
    .bus_wdata (bus_wdata),
    .bus_ready (bus_ready),
    .bus_rdata (bus_rdata),
    .bus_error (bus_error)
  );

  assign ctrl_status[CTRL_CARD_ID] = CARD_ID;
  assign ctrl_status[CTRL_STATUS] = {11'd0, state_code, 2'd0, use_fall, park_falling, park_valid, bc_busy,
                           cal_busy, monitor_alarm, crossing_locked, calibrated, holdover, rx_lost,
                           rx_present, hold_locked_ctrl, tx_locked_ctrl, !ctrl_hard_rst};
  assign ctrl_status[CTRL_PHASE] = {2'd0, decision_margin, theta, zero_step, edge_step, eclk_position, park};
  assign ctrl_status[CTRL_BC_PHASE] = {20'd0, reference_word, 1'b0, bc_position};
  assign ctrl_status[CTRL_CAL_COUNT] = {cal_fail_count, cal_count};
  assign ctrl_status[CTRL_HOLDOVER_COUNT] = {16'd0, holdover_count};
  assign ctrl_status[CTRL_RX_FREQUENCY] = {19'd0, rx_frequency};

  assign rx_status[RX_CRC_ERROR_COUNT] = crc_error_count;
  assign rx_status[RX_SUSPECT_COUNT] = suspect_count;
  assign rx_status[RX_MULTI_HOT_COUNT] = multi_hot_count;
  assign rx_status[RX_ORBIT_MISMATCH_COUNT] = orbit_mismatch_count;
  assign rx_status[RX_HB_MISMATCH_COUNT] = hb_mismatch_count;
  assign rx_status[RX_STATE] = {4'd0, rx_bunch, 14'd0, rx_frame_start_cycle[0], rx_sync};
  assign rx_status[RX_ORBIT] = rx_orbit;
  assign rx_status[RX_LAST_COMMAND] = {command_count, last_command};

  assign tx_status[TX_LATENCY_CHANGE_COUNT] = {16'd0, latency_change_count};
  assign tx_status[TX_BREAK_COUNT] = {16'd0, break_count};
  assign tx_status[TX_STATE] = {25'd0, gearbox_offset, links_run, card_busy, busy_downlink,
                         busy_calibration, busy_holdover, tx_locked};
  assign tx_status[TX_ORBIT] = tx_orbit;
  assign tx_status[TX_BUNCH] = {20'd0, tx_bunch};
  assign tx_status[TX_LINK_STATE] = {link_scanning, link_sync};

  // Register bank and flash updater port
  logic        flash_request;
  logic        flash_write;
  logic [6:0]  flash_addr;
  logic [31:0] flash_wdata;
  logic        flash_answered;
  logic [31:0] flash_rdata;
  logic        flash_error;
  logic        flash_clock_out;
  logic        reconfig_low;

  regbank registers (
    .ctrl_clk        (ctrl_clk),
    .ctrl_hard_rst   (ctrl_hard_rst),
    .ctrl_rst        (ctrl_rst),
    .bus_valid       (bus_valid),
    .bus_write       (bus_write),
    .bus_addr        (bus_addr),
    .bus_wdata       (bus_wdata),
    .bus_ready       (bus_ready),
    .bus_rdata       (bus_rdata),
    .bus_error       (bus_error),
    .eth_bus_valid   (eth_bus_valid),
    .eth_bus_write   (eth_bus_write),
    .eth_bus_addr    (eth_bus_addr),
    .eth_bus_wdata   (eth_bus_wdata),
    .eth_bus_ready   (eth_bus_ready),
    .eth_bus_rdata   (eth_bus_rdata),
    .eth_bus_error   (eth_bus_error),
    .eth_bus_timeout (eth_bus_timeout),
    .ctrl_soft_reset (ctrl_soft_reset),
    .ctrl_drain      (ctrl_drain),
    .rx_soft_reset   (rx_soft_reset),
    .tx_soft_reset   (tx_soft_reset),
    .eth_rx_soft_reset (eth_rx_soft_reset),
    .eth_tx_soft_reset (eth_tx_soft_reset),
    .slot_number     (slot_number),
    .orbit_length    (orbit_length),
    .hbf_length      (hbf_length),
    .hbf_per_stf     (hbf_per_stf),
    .ctrl_status     (ctrl_status),
    .rx_available    (rx_available),
    .tx_available    (tx_available),
    .rx_clk          (rx_clk),
    .rx_rst          (rx_rst),
    .rx_status       (rx_status),
    .tx_clk          (tx_clk),
    .tx_rst          (registers_tx_rst),
    .tx_status       (tx_status),
    .link_reg_valid  (link_reg_valid),
    .link_reg_write  (link_reg_write),
    .link_reg_addr   (link_reg_addr),
    .link_reg_wdata  (link_reg_wdata),
    .link_reg_ready  (link_reg_ready),
    .link_reg_rdata  (link_reg_rdata),
    .link_reg_error  (link_reg_error),
    .flash_request   (flash_request),
    .flash_write     (flash_write),
    .flash_addr      (flash_addr),
    .flash_wdata     (flash_wdata),
    .flash_answered  (flash_answered),
    .flash_rdata     (flash_rdata),
    .flash_error     (flash_error)
  );

  // Configuration flash updater

  flash_updater #(
    .IMAGE_ID       (IMAGE_ID),
    .GOLDEN         (GOLDEN),
    .RECONFIG_DELAY (RECONFIG_DELAY)
  ) updater (
    .ctrl_clk     (ctrl_clk),
    .ctrl_rst     (ctrl_rst),
    .reg_request  (flash_request),
    .reg_write    (flash_write),
    .reg_addr     (flash_addr),
    .reg_wdata    (flash_wdata),
    .reg_answered (flash_answered),
    .reg_rdata    (flash_rdata),
    .reg_error    (flash_error),
    .spi_clk      (flash_clock_out),
    .spi_cs_n     (flash_cs_n),
    .spi_mosi     (flash_mosi),
    .spi_miso       (flash_miso),
    .reconfig_drain (reconfig_drain),
    .reconfig_low   (reconfig_low)
  );

  // Status outputs
  logic change_seen;
  logic busy_seen;

  sync_bits #(.WIDTH(2), .RESET_VALUE(2'b01)) led_sync (
    .clk (ctrl_clk),
    .rst (ctrl_rst),
    .d   ({latency_change_count != 0, card_busy}),
    .q   ({change_seen, busy_seen})
  );

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst)
      status_led <= '0;
    else
      status_led <= {change_seen || monitor_alarm, busy_seen, holdover,
                     calibrated && crossing_locked};

  assign bc_clk_mon = bc_clk;

  // MDIO has no master
  assign mdc          = 1'b0;

  // Keep the status register of the flash write-protected
  assign flash_wp_n   = 1'b0;
  assign flash_hold_n = 1'b1;

  // Release MDIO, and pull PROGRAMN low only to reconfigure
  /* verilator lint_off PINCONNECTEMPTY */
  BB mdio_pad (
    .I (1'b0),
    .T (1'b1),
    .O (),
    .B (mdio)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  OBZ reconfig_pad (
    .I (1'b0),
    .T (!reconfig_low),
    .O (reconfig_n)
  );

  // The simulation model adds an MCLK output that stands for the pin
  /* verilator lint_off PINMISSING */
  USRMCLK flash_clock (
    .USRMCLKI  (flash_clock_out),
    .USRMCLKTS (1'b0)
  );
  /* verilator lint_on PINMISSING */

`ifndef SYNTHESIS
  // Check that the two copies of the framers' space flags agree, since the
  // request slice and the framers each decide a transfer from their own
  always @(posedge tx_clk)
    if (links.space_seen != ethernet.space_seen)
      $error("ttc_top: space flags of the link block and the Ethernet unit differ");
`endif

endmodule
