// Ethernet register block

module eth_regs
  import ttc_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        lreg_valid,
  input  logic        lreg_write,
  input  logic [7:0]  lreg_addr,
  input  logic [31:0] lreg_wdata,
  output logic        lreg_ready,
  output logic [31:0] lreg_rdata,
  output logic        lreg_error,

  output logic [47:0] mac_address,
  output logic [31:0] ip_address,
  output logic [31:0] limit_rate,
  output logic [47:0] monitor_mac,
  output logic [31:0] monitor_ip,
  output logic [15:0] monitor_port,
  output logic [15:0] stats_period,

  output logic        history_run,
  output logic        history_trigger_enable,
  output logic [15:0] history_trigger_codes,
  output logic        history_trigger_accepted,
  output logic        history_trigger_rejected,
  output logic [12:0] history_post_count,
  input  logic        history_capturing,
  input  logic        history_wrapped,
  input  logic        history_triggered,
  input  logic [31:0] history_count,
  input  logic [31:0] history_trigger_entry,

  input  logic [31:0] eth_status,
  input  logic [ETH_EVENTS-1:0] events,
  input  logic [15:0] lost_records,
  input  logic [15:0] link_errors
);

  localparam int EVENT_BITS = $clog2(ETH_EVENTS);

  // Count events, saturating
  // A record group dropped by the record unit adds all of its records at once.
  logic [31:0] counter [ETH_EVENTS];
  logic [31:0] link_counter [16];
  logic [32:0] lost_sum;

  assign lost_sum = 33'(counter[EVENT_RECORD_LOST]) + 33'(lost_records);

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      for (int i = 0; i < ETH_EVENTS; i++)
        counter[i] <= '0;
      for (int n = 0; n < 16; n++)
        link_counter[n] <= '0;
    end else begin
      for (int i = 0; i < ETH_EVENTS; i++)
        if (i == EVENT_RECORD_LOST)
          counter[i] <= lost_sum[32] ? '1 : lost_sum[31:0];
        else if (events[i] && counter[i] != '1)
          counter[i] <= counter[i] + 1'b1;
      for (int n = 0; n < 16; n++)
        if (link_errors[n] && link_counter[n] != '1)
          link_counter[n] <= link_counter[n] + 1'b1;
    end

  // Register the request, with its address decoded
  // The decode is registered with the address, so that the write enables of
  // the settings start from flops.
  logic        request;
  logic        request_write;
  logic [7:0]  request_addr;
  logic [31:0] request_wdata;
  logic        address_known;
  logic        address_writable;
  logic        setting_known;
  logic        writable;

  always_comb begin
    address_known    = 1'b1;
    address_writable = 1'b1;
    case (lreg_addr)
      ETH_MAC_ADDRESS_HIGH, ETH_MAC_ADDRESS_LOW, ETH_IP_ADDRESS, ETH_LIMIT_RATE,
      ETH_MONITOR_MAC_HIGH, ETH_MONITOR_MAC_LOW, ETH_MONITOR_IP, ETH_MONITOR_PORT,
      ETH_STATS_PERIOD, ETH_HISTORY_CONTROL, ETH_HISTORY_TRIGGER, ETH_HISTORY_POST: ;
      ETH_STATUS, ETH_HISTORY_STATUS, ETH_HISTORY_COUNT, ETH_HISTORY_TRIGGER_ENTRY:
        address_writable = 1'b0;
      default: begin
        address_known    = 1'b0;
        address_writable = 1'b0;
      end
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      request       <= 1'b0;
      request_write <= 1'b0;
      request_addr  <= '0;
      request_wdata <= '0;
      setting_known <= 1'b0;
      writable      <= 1'b0;
    end else begin
      request <= lreg_valid;
      if (lreg_valid) begin
        request_write <= lreg_write;
        request_addr  <= lreg_addr;
        request_wdata <= lreg_wdata;
        setting_known <= address_known;
        writable      <= address_writable;
      end
    end

  // Select a setting or status word and a counter
  // The counters are picked in a stage of their own, because a single
  // multiplexer over all 36 counters and the settings is too deep for
  // eth_tx_clk.
  logic [31:0] setting_data;
  logic [31:0] counter_data;
  logic        counter_known;

  always_comb begin
    setting_data  = '0;
    case (request_addr)
      ETH_MAC_ADDRESS_HIGH:      setting_data = 32'(mac_address[47:32]);
      ETH_MAC_ADDRESS_LOW:       setting_data = mac_address[31:0];
      ETH_IP_ADDRESS:            setting_data = ip_address;
      ETH_LIMIT_RATE:            setting_data = limit_rate;
      ETH_MONITOR_MAC_HIGH:      setting_data = 32'(monitor_mac[47:32]);
      ETH_MONITOR_MAC_LOW:       setting_data = monitor_mac[31:0];
      ETH_MONITOR_IP:            setting_data = monitor_ip;
      ETH_MONITOR_PORT:          setting_data = 32'(monitor_port);
      ETH_STATS_PERIOD:          setting_data = 32'(stats_period);
      ETH_HISTORY_CONTROL:       setting_data = {30'd0, history_trigger_enable, history_run};
      ETH_HISTORY_TRIGGER:       setting_data = {14'd0, history_trigger_rejected, history_trigger_accepted,
                                                 history_trigger_codes};
      ETH_HISTORY_POST:          setting_data = 32'(history_post_count);
      ETH_STATUS:                setting_data = eth_status;
      ETH_HISTORY_STATUS:        setting_data = {29'd0, history_triggered, history_wrapped, history_capturing};
      ETH_HISTORY_COUNT:         setting_data = history_count;
      ETH_HISTORY_TRIGGER_ENTRY: setting_data = history_trigger_entry;
      default: ;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      counter_data  <= '0;
      counter_known <= 1'b0;
    end else begin
      counter_known <= 1'b1;
      if (lreg_addr >= ETH_COUNTER_BASE && lreg_addr < ETH_COUNTER_BASE + 8'(ETH_EVENTS))
        counter_data <= counter[EVENT_BITS'(lreg_addr - ETH_COUNTER_BASE)];
      else if (lreg_addr >= ETH_LINK_ERROR_BASE && lreg_addr < ETH_LINK_ERROR_BASE + 8'd16)
        counter_data <= link_counter[lreg_addr[3:0]];
      else
        counter_known <= 1'b0;
    end

  // Check a written value with the request
  logic refuse;
  logic refused;

  always_comb begin
    refuse = 1'b0;
    case (lreg_addr)
      ETH_MAC_ADDRESS_HIGH:  refuse = lreg_wdata[31:16] != 0 || lreg_wdata[8];
      ETH_LIMIT_RATE:        refuse = lreg_wdata == 0 || lreg_wdata > LIMIT_RATE_MAX;
      ETH_MONITOR_MAC_HIGH:  refuse = lreg_wdata[31:16] != 0 || lreg_wdata[8];
      ETH_MONITOR_PORT:      refuse = lreg_wdata[31:16] != 0;
      ETH_STATS_PERIOD:      refuse = lreg_wdata[31:16] != 0;
      ETH_HISTORY_CONTROL:   refuse = lreg_wdata[31:2] != 0;
      ETH_HISTORY_TRIGGER:   refuse = lreg_wdata[31:18] != 0;
      ETH_HISTORY_POST:      refuse = lreg_wdata > 32'(HISTORY_POST_MAX);
      default:               refuse = 1'b0;
    endcase
  end

  always_ff @(posedge clk or posedge rst)
    if (rst)             refused <= 1'b0;
    else if (lreg_valid) refused <= refuse;

  // Answer two cycles after the request
  logic known;
  logic accept;

  assign known  = setting_known || counter_known;
  assign accept = request && request_write && setting_known && writable && !refused;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      lreg_ready               <= 1'b0;
      lreg_rdata               <= '0;
      lreg_error               <= 1'b0;
      mac_address              <= MAC_ADDRESS_DEFAULT;
      ip_address               <= IP_ADDRESS_DEFAULT;
      limit_rate               <= LIMIT_RATE_DEFAULT;
      monitor_mac              <= '0;
      monitor_ip               <= '0;
      monitor_port             <= '0;
      stats_period             <= STATS_PERIOD_DEFAULT;
      history_run              <= 1'b1;
      history_trigger_enable   <= 1'b0;
      history_trigger_codes    <= '0;
      history_trigger_accepted <= 1'b1;
      history_trigger_rejected <= 1'b1;
      history_post_count       <= HISTORY_POST_DEFAULT;
    end else begin
      lreg_ready <= request;
      if (request) begin
        lreg_rdata <= request_write ? '0 : setting_known ? setting_data : counter_data;
        lreg_error <= !known || (request_write && (!setting_known || !writable || refused));
      end

      if (accept) begin
        case (request_addr)
          ETH_MAC_ADDRESS_HIGH:  mac_address[47:32] <= request_wdata[15:0];
          ETH_MAC_ADDRESS_LOW:   mac_address[31:0]  <= request_wdata;
          ETH_IP_ADDRESS:        ip_address         <= request_wdata;
          ETH_LIMIT_RATE:        limit_rate         <= request_wdata;
          ETH_MONITOR_MAC_HIGH:  monitor_mac[47:32] <= request_wdata[15:0];
          ETH_MONITOR_MAC_LOW:   monitor_mac[31:0]  <= request_wdata;
          ETH_MONITOR_IP:        monitor_ip         <= request_wdata;
          ETH_MONITOR_PORT:      monitor_port       <= request_wdata[15:0];
          ETH_STATS_PERIOD:      stats_period       <= request_wdata[15:0];
          ETH_HISTORY_CONTROL: begin
            history_run            <= request_wdata[0];
            history_trigger_enable <= request_wdata[1];
          end
          ETH_HISTORY_TRIGGER: begin
            history_trigger_codes    <= request_wdata[15:0];
            history_trigger_accepted <= request_wdata[16];
            history_trigger_rejected <= request_wdata[17];
          end
          ETH_HISTORY_POST:      history_post_count <= request_wdata[12:0];
          default: ;
        endcase
      end
    end

endmodule
