// Ethernet unit

module eth_unit
  import ttc_pkg::*;
#(
  parameter int REPEAT_LIFETIME_CYCLES = 62_500_000
) (
  input  logic        eth_rx_clk,
  input  logic        eth_rx_rst,
  input  logic        eth_tx_clk,
  input  logic        eth_tx_clk90,
  input  logic        eth_tx_rst,
  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic        tx_timing_rst,
  input  logic        ctrl_clk,
  input  logic        ctrl_hard_rst,

  input  logic        rgmii_rx_ctl,
  input  logic [3:0]  rgmii_rxd,
  output logic        rgmii_txc,
  output logic        rgmii_tx_ctl,
  output logic [3:0]  rgmii_txd,

  output logic        bus_valid,
  output logic        bus_write,
  output logic [15:0] bus_addr,
  output logic [31:0] bus_wdata,
  input  logic        bus_ready,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error,
  input  logic        bus_timeout,

  input  logic        sc_req_open,
  output logic        sc_req_valid,
  input  logic [15:0] sc_req_space,
  output logic [3:0]  sc_req_link,
  output logic [7:0]  sc_req_op,
  output logic [15:0] sc_req_addr,
  output logic [31:0] sc_req_data,
  output logic [7:0]  sc_req_seq,
  input  logic        sc_rep_valid,
  output logic        sc_rep_ready,
  input  logic [3:0]  sc_rep_link,
  input  logic [7:0]  sc_rep_seq,
  input  logic [3:0]  sc_rep_status,
  input  logic [31:0] sc_rep_data,
  input  logic        rec_valid,
  output logic        rec_ready,
  input  logic [3:0]  rec_link,
  input  logic [1:0]  rec_type,
  input  logic [35:0] rec_data,

  input  logic        tx_bx_strobe,
  input  logic        tx_bc0,
  input  logic        links_strobe,
  input  logic [11:0] tx_bunch,
  input  logic [31:0] tx_orbit,
  input  logic        card_busy,
  input  logic        busy_holdover,
  input  logic        busy_calibration,
  input  logic        busy_downlink,
  input  logic        accepted,
  input  logic        rejected,
  input  logic [4:0]  accepted_index
);

  // Copy the eth_tx and tx resets for each unit
  // Each copy is a flop beside its unit, so that no reset net spans the
  // Ethernet unit. Every unit of a domain leaves reset in the same cycle.
  logic orbit_rst;
  logic mac_rst;
  logic ip_rst;
  logic engine_rst;
  logic bridge_rst;
  logic links_rst;
  logic records_rst;
  logic history_rst;
  logic registers_rst;
  logic slice_tx_rst;
  logic links_tx_rst;
  logic records_tx_rst;
  logic history_tx_rst;

  reset_copy orbit_reset     (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (orbit_rst));
  reset_copy mac_reset       (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (mac_rst));
  reset_copy ip_reset        (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (ip_rst));
  reset_copy engine_reset    (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (engine_rst));
  reset_copy bridge_reset    (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (bridge_rst));
  reset_copy links_reset     (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (links_rst));
  reset_copy records_reset   (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (records_rst));
  reset_copy history_reset   (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (history_rst));
  reset_copy registers_reset (.clk (eth_tx_clk), .rst_in (eth_tx_rst), .rst_out (registers_rst));
  reset_copy slice_tx_reset   (.clk (tx_clk), .rst_in (tx_rst), .rst_out (slice_tx_rst));
  reset_copy links_tx_reset   (.clk (tx_clk), .rst_in (tx_rst), .rst_out (links_tx_rst));
  reset_copy records_tx_reset (.clk (tx_clk), .rst_in (tx_rst), .rst_out (records_tx_rst));
  reset_copy history_tx_reset (.clk (tx_clk), .rst_in (tx_rst), .rst_out (history_tx_rst));

  // Orbit start into eth_tx_clk
  // A toggle crosses, and the eth side ignores the first changes after its
  // own reset, since the toggle keeps its state through eth resets.
  logic       orbit_toggle;
  logic       orbit_toggle_seen;
  logic       orbit_toggle_last;
  logic [1:0] orbit_settle;
  logic       orbit_start;

  always_ff @(posedge tx_clk or posedge tx_timing_rst)
    if (tx_timing_rst)
      orbit_toggle <= 1'b0;
    else if (tx_bx_strobe && tx_bc0)
      orbit_toggle <= !orbit_toggle;

  sync_bits #(.WIDTH(1)) orbit_sync (
    .clk (eth_tx_clk), .rst (orbit_rst), .d (orbit_toggle), .q (orbit_toggle_seen)
  );

  always_ff @(posedge eth_tx_clk or posedge orbit_rst)
    if (orbit_rst) begin
      orbit_settle      <= '0;
      orbit_toggle_last <= 1'b0;
      orbit_start       <= 1'b0;
    end else begin
      orbit_toggle_last <= orbit_toggle_seen;
      if (orbit_settle != 2'd3)
        orbit_settle <= orbit_settle + 1'b1;
      orbit_start <= orbit_settle == 2'd3 && orbit_toggle_seen != orbit_toggle_last;
    end

  // RGMII and MAC
  logic       rx_valid;
  logic       rx_error;
  logic [7:0] rx_data;
  logic       tx_valid;
  logic       tx_error;
  logic [7:0] tx_data;

  eth_rgmii rgmii (
    .rx_clk       (eth_rx_clk),
    .rx_rst       (eth_rx_rst),
    .rgmii_rx_ctl (rgmii_rx_ctl),
    .rgmii_rxd    (rgmii_rxd),
    .rx_valid     (rx_valid),
    .rx_error     (rx_error),
    .rx_data      (rx_data),
    .tx_clk       (eth_tx_clk),
    .tx_clk90     (eth_tx_clk90),
    .tx_rst       (mac_rst),
    .tx_valid     (tx_valid),
    .tx_error     (tx_error),
    .tx_data      (tx_data),
    .rgmii_txc    (rgmii_txc),
    .rgmii_tx_ctl (rgmii_tx_ctl),
    .rgmii_txd    (rgmii_txd)
  );

  logic        rxf_valid;
  logic        rxf_ready;
  logic [7:0]  rxf_data;
  logic        rxf_last;
  logic [10:0] rxf_length;
  logic        txf_valid;
  logic        txf_ready;
  logic [7:0]  txf_data;
  logic        txf_last;
  logic [3:0]  link_status;
  logic [ETH_EVENTS-1:0] events;
  logic [15:0] lost_records;

  eth_mac mac (
    .rx_clk             (eth_rx_clk),
    .rx_rst             (eth_rx_rst),
    .rx_valid           (rx_valid),
    .rx_error           (rx_error),
    .rx_data            (rx_data),
    .clk                (eth_tx_clk),
    .rst                (mac_rst),
    .rxf_valid          (rxf_valid),
    .rxf_ready          (rxf_ready),
    .rxf_data           (rxf_data),
    .rxf_last           (rxf_last),
    .rxf_length         (rxf_length),
    .txf_valid          (txf_valid),
    .txf_ready          (txf_ready),
    .txf_data           (txf_data),
    .txf_last           (txf_last),
    .tx_valid           (tx_valid),
    .tx_error           (tx_error),
    .tx_data            (tx_data),
    .rx_frame_event     (events[EVENT_RX_FRAME]),
    .rx_fcs_error_event (events[EVENT_RX_FCS_ERROR]),
    .rx_runt_event      (events[EVENT_RX_RUNT]),
    .rx_oversize_event  (events[EVENT_RX_OVERSIZE]),
    .rx_overflow_event  (events[EVENT_RX_DROP]),
    .rx_bad_start_event (events[EVENT_RX_BAD_START]),
    .tx_frame_event     (events[EVENT_TX_FRAME]),
    .link_status        (link_status)
  );

  // IPv4, UDP and the transmit arbiter
  logic [47:0] mac_address;
  logic [31:0] ip_address;
  logic [31:0] limit_rate;

  logic        udp_rx_valid;
  logic        udp_rx_ready;
  logic [7:0]  udp_rx_data;
  logic        udp_rx_last;
  logic [47:0] udp_rx_src_mac;
  logic [31:0] udp_rx_src_ip;
  logic [15:0] udp_rx_src_port;
  logic [15:0] udp_rx_length;

  logic        reply_valid;
  logic        reply_ready;
  logic [7:0]  reply_data;
  logic        reply_last;
  logic [47:0] reply_dst_mac;
  logic [31:0] reply_dst_ip;
  logic [15:0] reply_dst_port;
  logic [15:0] reply_length;

  logic        push_valid;
  logic        push_ready;
  logic [7:0]  push_data;
  logic        push_last;
  logic [47:0] push_dst_mac;
  logic [31:0] push_dst_ip;
  logic [15:0] push_dst_port;
  logic [15:0] push_length;

  logic        record_valid;
  logic        record_ready;
  logic [7:0]  record_data;
  logic        record_last;
  logic [47:0] record_dst_mac;
  logic [31:0] record_dst_ip;
  logic [15:0] record_dst_port;
  logic [15:0] record_length;

  eth_ip ip (
    .clk                (eth_tx_clk),
    .rst                (ip_rst),
    .mac_address        (mac_address),
    .ip_address         (ip_address),
    .limit_rate         (limit_rate),
    .rxf_valid          (rxf_valid),
    .rxf_ready          (rxf_ready),
    .rxf_data           (rxf_data),
    .rxf_last           (rxf_last),
    .rxf_length         (rxf_length),
    .udp_rx_valid       (udp_rx_valid),
    .udp_rx_ready       (udp_rx_ready),
    .udp_rx_data        (udp_rx_data),
    .udp_rx_last        (udp_rx_last),
    .udp_rx_src_mac     (udp_rx_src_mac),
    .udp_rx_src_ip      (udp_rx_src_ip),
    .udp_rx_src_port    (udp_rx_src_port),
    .udp_rx_length      (udp_rx_length),
    .reply_valid        (reply_valid),
    .reply_ready        (reply_ready),
    .reply_data         (reply_data),
    .reply_last         (reply_last),
    .reply_dst_mac      (reply_dst_mac),
    .reply_dst_ip       (reply_dst_ip),
    .reply_dst_port     (reply_dst_port),
    .reply_length       (reply_length),
    .push_valid         (push_valid),
    .push_ready         (push_ready),
    .push_data          (push_data),
    .push_last          (push_last),
    .push_dst_mac       (push_dst_mac),
    .push_dst_ip        (push_dst_ip),
    .push_dst_port      (push_dst_port),
    .push_length        (push_length),
    .record_valid       (record_valid),
    .record_ready       (record_ready),
    .record_data        (record_data),
    .record_last        (record_last),
    .record_dst_mac     (record_dst_mac),
    .record_dst_ip      (record_dst_ip),
    .record_dst_port    (record_dst_port),
    .record_length      (record_length),
    .txf_valid          (txf_valid),
    .txf_ready          (txf_ready),
    .txf_data           (txf_data),
    .txf_last           (txf_last),
    .arp_reply_event    (events[EVENT_ARP_REPLY]),
    .icmp_echo_event    (events[EVENT_ICMP_ECHO]),
    .ip_error_event     (events[EVENT_IP_ERROR]),
    .ip_drop_event      (events[EVENT_IP_IGNORED]),
    .limiter_wait_event (events[EVENT_LIMITER_WAIT])
  );

  // Register-protocol engine
  logic        lreg_valid;
  logic        lreg_write;
  logic [7:0]  lreg_addr;
  logic [31:0] lreg_wdata;
  logic        lreg_ready;
  logic [31:0] lreg_rdata;
  logic        lreg_error;

  logic        engine_bus_valid;
  logic        engine_bus_write;
  logic [15:0] engine_bus_addr;
  logic [31:0] engine_bus_wdata;
  logic        engine_bus_ready;
  logic [31:0] engine_bus_rdata;
  logic        engine_bus_error;
  logic        engine_bus_timeout;

  logic        fe_req_valid;
  logic        fe_req_ready;
  logic [3:0]  fe_req_link;
  logic        fe_req_write;
  logic [15:0] fe_req_addr;
  logic [31:0] fe_req_data;
  logic [15:0] fe_req_tag;
  logic        fe_done_valid;
  logic [3:0]  fe_done_link;
  logic [15:0] fe_done_tag;
  logic [3:0]  fe_done_status;
  logic [31:0] fe_done_data;

  logic [14:0] hist_addr;
  logic [31:0] hist_data;

  logic [47:0] monitor_mac;
  logic [31:0] monitor_ip;
  logic [15:0] monitor_port;
  logic [15:0] stats_period;

  reg_engine #(
    .REPEAT_LIFETIME_CYCLES (REPEAT_LIFETIME_CYCLES)
  ) engine (
    .clk             (eth_tx_clk),
    .rst             (engine_rst),
    .udp_rx_valid    (udp_rx_valid),
    .udp_rx_ready    (udp_rx_ready),
    .udp_rx_data     (udp_rx_data),
    .udp_rx_last     (udp_rx_last),
    .udp_rx_src_mac  (udp_rx_src_mac),
    .udp_rx_src_ip   (udp_rx_src_ip),
    .udp_rx_src_port (udp_rx_src_port),
    .udp_rx_length   (udp_rx_length),
    .reply_valid     (reply_valid),
    .reply_ready     (reply_ready),
    .reply_data      (reply_data),
    .reply_last      (reply_last),
    .reply_dst_mac   (reply_dst_mac),
    .reply_dst_ip    (reply_dst_ip),
    .reply_dst_port  (reply_dst_port),
    .reply_length    (reply_length),
    .push_valid      (push_valid),
    .push_ready      (push_ready),
    .push_data       (push_data),
    .push_last       (push_last),
    .push_dst_mac    (push_dst_mac),
    .push_dst_ip     (push_dst_ip),
    .push_dst_port   (push_dst_port),
    .push_length     (push_length),
    .lreg_valid      (lreg_valid),
    .lreg_write      (lreg_write),
    .lreg_addr       (lreg_addr),
    .lreg_wdata      (lreg_wdata),
    .lreg_ready      (lreg_ready),
    .lreg_rdata      (lreg_rdata),
    .lreg_error      (lreg_error),
    .bus_valid       (engine_bus_valid),
    .bus_write       (engine_bus_write),
    .bus_addr        (engine_bus_addr),
    .bus_wdata       (engine_bus_wdata),
    .bus_ready       (engine_bus_ready),
    .bus_rdata       (engine_bus_rdata),
    .bus_error       (engine_bus_error),
    .bus_timeout     (engine_bus_timeout),
    .fe_req_valid    (fe_req_valid),
    .fe_req_ready    (fe_req_ready),
    .fe_req_link     (fe_req_link),
    .fe_req_write    (fe_req_write),
    .fe_req_addr     (fe_req_addr),
    .fe_req_data     (fe_req_data),
    .fe_req_tag      (fe_req_tag),
    .fe_done_valid   (fe_done_valid),
    .fe_done_link    (fe_done_link),
    .fe_done_tag     (fe_done_tag),
    .fe_done_status  (fe_done_status),
    .fe_done_data    (fe_done_data),
    .hist_addr       (hist_addr),
    .hist_data       (hist_data),
    .orbit_start     (orbit_start),
    .stats_period    (stats_period),
    .monitor_mac     (monitor_mac),
    .monitor_ip      (monitor_ip),
    .monitor_port    (monitor_port),
    .count_accepted  (events[EVENT_DATAGRAM]),
    .count_cached    (events[EVENT_REPEAT]),
    .count_retry     (events[EVENT_RETRY_LATER]),
    .count_malformed (events[EVENT_MALFORMED]),
    .count_dropped   (events[EVENT_DUPLICATE]),
    .count_push      (events[EVENT_PUSH])
  );

  // Register bus master in the ctrl domain
  eth_bus_bridge bridge (
    .clk              (eth_tx_clk),
    .rst              (bridge_rst),
    .bus_valid        (engine_bus_valid),
    .bus_write        (engine_bus_write),
    .bus_addr         (engine_bus_addr),
    .bus_wdata        (engine_bus_wdata),
    .bus_ready        (engine_bus_ready),
    .bus_rdata        (engine_bus_rdata),
    .bus_error        (engine_bus_error),
    .bus_timeout      (engine_bus_timeout),
    .ctrl_clk         (ctrl_clk),
    .ctrl_rst         (ctrl_hard_rst),
    .ctrl_bus_valid   (bus_valid),
    .ctrl_bus_write   (bus_write),
    .ctrl_bus_addr    (bus_addr),
    .ctrl_bus_wdata   (bus_wdata),
    .ctrl_bus_ready   (bus_ready),
    .ctrl_bus_rdata   (bus_rdata),
    .ctrl_bus_error   (bus_error),
    .ctrl_bus_timeout (bus_timeout)
  );

  // Front-end requests
  // The link messages pass a register slice in tx_clk on each side, because
  // the link block sits across the die from the Ethernet unit and its
  // request-space select would otherwise drive the crossing's read logic.
  logic        request_valid;
  logic        request_ready;
  logic [3:0]  request_link;
  logic [7:0]  request_op;
  logic [15:0] request_addr;
  logic [31:0] request_data;
  logic [7:0]  request_seq;
  logic        reply_link_valid;
  logic        reply_link_ready;
  logic [3:0]  reply_link;
  logic [7:0]  reply_seq;
  logic [3:0]  reply_status;
  logic [31:0] reply_link_data;
  logic [15:0] link_errors;

  // Copy the framers' space flags beside the request slice
  logic [15:0] space_seen;
  logic        sc_req_ready;

  always_ff @(posedge tx_clk or posedge slice_tx_rst)
    if (slice_tx_rst) space_seen <= '0;
    else              space_seen <= sc_req_space;

  assign sc_req_ready = !slice_tx_rst && space_seen[sc_req_link];

  register_slice #(.WIDTH(68)) request_slice (
    .clk       (tx_clk),
    .rst       (slice_tx_rst),
    .in_valid  (request_valid),
    .in_ready  (request_ready),
    .in_data   ({request_link, request_op, request_addr, request_data, request_seq}),
    .out_valid (sc_req_valid),
    .out_ready (sc_req_ready),
    .out_data  ({sc_req_link, sc_req_op, sc_req_addr, sc_req_data, sc_req_seq})
  );

  register_slice #(.WIDTH(48)) reply_slice (
    .clk       (tx_clk),
    .rst       (slice_tx_rst),
    .in_valid  (sc_rep_valid),
    .in_ready  (sc_rep_ready),
    .in_data   ({sc_rep_link, sc_rep_seq, sc_rep_status, sc_rep_data}),
    .out_valid (reply_link_valid),
    .out_ready (reply_link_ready),
    .out_data  ({reply_link, reply_seq, reply_status, reply_link_data})
  );

  sc_links links (
    .clk            (eth_tx_clk),
    .rst            (links_rst),
    .fe_req_valid   (fe_req_valid),
    .fe_req_ready   (fe_req_ready),
    .fe_req_link    (fe_req_link),
    .fe_req_write   (fe_req_write),
    .fe_req_addr    (fe_req_addr),
    .fe_req_data    (fe_req_data),
    .fe_req_tag     (fe_req_tag),
    .fe_done_valid  (fe_done_valid),
    .fe_done_link   (fe_done_link),
    .fe_done_tag    (fe_done_tag),
    .fe_done_status (fe_done_status),
    .fe_done_data   (fe_done_data),
    .tx_clk         (tx_clk),
    .tx_rst         (links_tx_rst),
    .sc_req_open    (sc_req_open),
    .sc_req_valid   (request_valid),
    .sc_req_ready   (request_ready),
    .sc_req_link    (request_link),
    .sc_req_op      (request_op),
    .sc_req_addr    (request_addr),
    .sc_req_data    (request_data),
    .sc_req_seq     (request_seq),
    .sc_rep_valid   (reply_link_valid),
    .sc_rep_ready   (reply_link_ready),
    .sc_rep_link    (reply_link),
    .sc_rep_seq     (reply_seq),
    .sc_rep_status  (reply_status),
    .sc_rep_data    (reply_link_data),
    .protocol_error (link_errors)
  );

  // Records of every orbit
  logic        record_in_valid;
  logic        record_in_ready;
  logic [3:0]  record_in_link;
  logic [1:0]  record_in_type;
  logic [35:0] record_in_data;

  register_slice #(.WIDTH(42)) record_slice (
    .clk       (tx_clk),
    .rst       (slice_tx_rst),
    .in_valid  (rec_valid),
    .in_ready  (rec_ready),
    .in_data   ({rec_link, rec_type, rec_data}),
    .out_valid (record_in_valid),
    .out_ready (record_in_ready),
    .out_data  ({record_in_link, record_in_type, record_in_data})
  );

  record_unit records (
    .clk               (eth_tx_clk),
    .rst               (records_rst),
    .tx_clk            (tx_clk),
    .tx_rst            (records_tx_rst),
    .rec_valid         (record_in_valid),
    .rec_ready         (record_in_ready),
    .rec_link          (record_in_link),
    .rec_type          (record_in_type),
    .rec_data          (record_in_data),
    .tx_orbit_start    (tx_bx_strobe && tx_bc0),
    .tx_orbit          (tx_orbit),
    .monitor_mac       (monitor_mac),
    .monitor_ip        (monitor_ip),
    .monitor_port      (monitor_port),
    .record_valid      (record_valid),
    .record_ready      (record_ready),
    .record_data       (record_data),
    .record_last       (record_last),
    .record_dst_mac    (record_dst_mac),
    .record_dst_ip     (record_dst_ip),
    .record_dst_port   (record_dst_port),
    .record_length     (record_length),
    .datagram_event    (events[EVENT_RECORD_DATAGRAM]),
    .dropped_records   (lost_records)
  );

  assign events[EVENT_RECORD_LOST] = 1'b0;

  // Trigger history
  logic        history_run;
  logic        history_trigger_enable;
  logic [15:0] history_trigger_codes;
  logic        history_trigger_accepted;
  logic        history_trigger_rejected;
  logic [12:0] history_post_count;
  logic        history_capturing;
  logic        history_wrapped;
  logic        history_triggered;
  logic [31:0] history_count;
  logic [31:0] history_trigger_entry;

  trigger_history #(
    .GUARD (HISTORY_GUARD)
  ) history (
    .tx_clk           (tx_clk),
    .tx_rst           (history_tx_rst),
    .tx_timing_rst    (tx_timing_rst),
    .bx_strobe        (links_strobe),
    .bunch            (tx_bunch),
    .orbit            (tx_orbit),
    .card_busy        (card_busy),
    .busy_holdover    (busy_holdover),
    .busy_calibration (busy_calibration),
    .busy_downlink    (busy_downlink),
    .accepted         (accepted),
    .rejected         (rejected),
    .index            (accepted_index),
    .eth_tx_clk       (eth_tx_clk),
    .eth_tx_rst       (history_rst),
    .run              (history_run),
    .trigger_enable   (history_trigger_enable),
    .trigger_codes    (history_trigger_codes),
    .trigger_accepted (history_trigger_accepted),
    .trigger_rejected (history_trigger_rejected),
    .post_count       (history_post_count),
    .capturing        (history_capturing),
    .wrapped          (history_wrapped),
    .triggered        (history_triggered),
    .entry_count      (history_count),
    .trigger_entry    (history_trigger_entry),
    .hist_addr        (hist_addr),
    .hist_data        (hist_data)
  );

  // eth block registers
  eth_regs registers (
    .clk                      (eth_tx_clk),
    .rst                      (registers_rst),
    .lreg_valid               (lreg_valid),
    .lreg_write               (lreg_write),
    .lreg_addr                (lreg_addr),
    .lreg_wdata               (lreg_wdata),
    .lreg_ready               (lreg_ready),
    .lreg_rdata               (lreg_rdata),
    .lreg_error               (lreg_error),
    .mac_address              (mac_address),
    .ip_address               (ip_address),
    .limit_rate               (limit_rate),
    .monitor_mac              (monitor_mac),
    .monitor_ip               (monitor_ip),
    .monitor_port             (monitor_port),
    .stats_period             (stats_period),
    .history_run              (history_run),
    .history_trigger_enable   (history_trigger_enable),
    .history_trigger_codes    (history_trigger_codes),
    .history_trigger_accepted (history_trigger_accepted),
    .history_trigger_rejected (history_trigger_rejected),
    .history_post_count       (history_post_count),
    .history_capturing        (history_capturing),
    .history_wrapped          (history_wrapped),
    .history_triggered        (history_triggered),
    .history_count            (history_count),
    .history_trigger_entry    (history_trigger_entry),
    .eth_status               (32'(link_status)),
    .events                   (events),
    .lost_records             (lost_records),
    .link_errors              (link_errors)
  );

endmodule
