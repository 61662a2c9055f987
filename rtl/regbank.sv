// Register bank and domain bridges

module regbank
  import ttc_pkg::*;
(
  input  logic        ctrl_clk,
  input  logic        ctrl_hard_rst,
  input  logic        ctrl_rst,

  input  logic        bus_valid,
  input  logic        bus_write,
  input  logic [15:0] bus_addr,
  input  logic [31:0] bus_wdata,
  output logic        bus_ready,
  output logic [31:0] bus_rdata,
  output logic        bus_error,

  input  logic        eth_bus_valid,
  input  logic        eth_bus_write,
  input  logic [15:0] eth_bus_addr,
  input  logic [31:0] eth_bus_wdata,
  output logic        eth_bus_ready,
  output logic [31:0] eth_bus_rdata,
  output logic        eth_bus_error,
  output logic        eth_bus_timeout,

  output logic        ctrl_soft_reset,
  output logic        ctrl_drain,
  output logic        rx_soft_reset,
  output logic        tx_soft_reset,
  output logic        eth_rx_soft_reset,
  output logic        eth_tx_soft_reset,
  output logic [3:0]  slot_number,
  output logic [11:0] orbit_length,
  output logic [7:0]  hbf_length,
  output logic [15:0] hbf_per_stf,
  input  logic [31:0] ctrl_status [CTRL_STATUS_WORDS],
  input  logic        rx_available,
  input  logic        tx_available,

  input  logic        rx_clk,
  input  logic        rx_rst,
  input  logic [31:0] rx_status [RX_STATUS_WORDS],

  input  logic        tx_clk,
  input  logic        tx_rst,
  input  logic [31:0] tx_status [TX_STATUS_WORDS],
  output logic        link_reg_valid,
  output logic        link_reg_write,
  output logic [11:0] link_reg_addr,
  output logic [31:0] link_reg_wdata,
  input  logic        link_reg_ready,
  input  logic [31:0] link_reg_rdata,
  input  logic        link_reg_error,

  output logic        flash_request,
  output logic        flash_write,
  output logic [6:0]  flash_addr,
  output logic [31:0] flash_wdata,
  input  logic        flash_answered,
  input  logic [31:0] flash_rdata,
  input  logic        flash_error
);

  typedef enum logic [2:0] {
    TARGET_CTRL, TARGET_RX, TARGET_TX, TARGET_LINKS, TARGET_FLASH, TARGET_NONE, TARGET_READ_ONLY
  } target_t;

  typedef enum logic [1:0] {F_IDLE, F_WAIT, F_REQUEST, F_RELEASE} front_state_t;

  // Pick a master: the one not served last wins when both ask
  logic        served_eth;
  logic        pick_eth;
  logic        pick_valid;
  logic        pick_write;
  logic [15:0] pick_addr;
  logic [31:0] pick_wdata;
  logic        served_valid;

  assign pick_eth   = eth_bus_valid && (!bus_valid || !served_eth);
  assign pick_valid = bus_valid || eth_bus_valid;
  assign pick_write = pick_eth ? eth_bus_write : bus_write;
  assign pick_addr  = pick_eth ? eth_bus_addr : bus_addr;
  assign pick_wdata = pick_eth ? eth_bus_wdata : bus_wdata;

  assign served_valid = served_eth ? eth_bus_valid : bus_valid;

  // Decode
  target_t target;

  always_comb begin
    target = TARGET_NONE;
    if (pick_addr < 16'(CTRL_STATUS_WORDS))
      target = pick_write ? TARGET_READ_ONLY : TARGET_CTRL;
    else if (pick_addr inside {ADDR_SOFT_RESET, ADDR_SLOT_NUMBER, ADDR_ORBIT_LENGTH,
                               ADDR_HBF_LENGTH, ADDR_HBF_PER_STF})
      target = TARGET_CTRL;
    else if (pick_addr >= RX_BASE && pick_addr < RX_BASE + 16'(RX_STATUS_WORDS))
      target = pick_write ? TARGET_READ_ONLY : TARGET_RX;
    else if (pick_addr >= TX_BASE && pick_addr < TX_BASE + 16'(TX_STATUS_WORDS))
      target = pick_write ? TARGET_READ_ONLY : TARGET_TX;
    else if (pick_addr[15:12] == LINKS_BASE[15:12])
      target = TARGET_LINKS;
    else if (pick_addr[15:7] == FLASH_BASE[15:7])
      target = TARGET_FLASH;
  end

  // Front end, never reset by a ctrl soft reset
  front_state_t front_state;
  target_t      active;
  logic [8:0]   age;
  logic         ctrl_request;
  logic         ctrl_answered;
  logic [31:0]  ctrl_rdata;
  logic         ctrl_error;
  logic         rx_request;
  logic         rx_ack;
  logic [31:0]  rx_rdata;
  logic         tx_request;
  logic         tx_ack;
  logic [31:0]  tx_rdata;
  logic         tx_error;
  logic         held_write;
  logic [15:0]  held_addr;
  logic [31:0]  held_wdata;
  logic         available;
  logic         answered;
  logic [31:0]  answer_data;
  logic         answer_error;
  logic         answer;
  logic [31:0]  answer_rdata;
  logic         answer_fail;
  logic         answer_timeout;
  logic         soft_request;
  logic [4:0]   soft_timer;
  logic [4:0]   drain_timer;
  logic         ctrl_pending;

  always_comb begin
    available = 1'b0;
    case (active)
      TARGET_CTRL, TARGET_FLASH: available = !ctrl_rst && !ctrl_pending;
      TARGET_RX:                available = rx_available && !rx_ack && !ctrl_pending;
      TARGET_TX, TARGET_LINKS:  available = tx_available && !tx_ack && !ctrl_pending;
      default:                  available = 1'b0;
    endcase
  end

  always_comb begin
    answered     = 1'b0;
    answer_data  = '0;
    answer_error = 1'b0;
    case (active)
      TARGET_CTRL: begin
        answered     = ctrl_answered;
        answer_data  = ctrl_rdata;
        answer_error = ctrl_error;
      end
      TARGET_FLASH: begin
        answered     = flash_answered;
        answer_data  = flash_rdata;
        answer_error = flash_error;
      end
      TARGET_RX: begin
        answered    = rx_ack;
        answer_data = rx_rdata;
      end
      TARGET_TX, TARGET_LINKS: begin
        answered     = tx_ack;
        answer_data  = tx_rdata;
        answer_error = tx_error;
      end
      default: ;
    endcase
  end

  // Hold each access until its domain takes it, answer with an error
  // after 256 cycles, and withdraw it so that it never runs later. A master
  // that drops its request before the access has entered a domain withdraws
  // it, which is how an eth reset clears the far side of its handshake.
  always_ff @(posedge ctrl_clk or posedge ctrl_hard_rst)
    if (ctrl_hard_rst) begin
      front_state  <= F_IDLE;
      active       <= TARGET_NONE;
      age          <= '0;
      ctrl_request <= 1'b0;
      flash_request <= 1'b0;
      rx_request   <= 1'b0;
      tx_request   <= 1'b0;
      held_write   <= 1'b0;
      held_addr    <= '0;
      held_wdata   <= '0;
      served_eth   <= 1'b0;
      answer       <= 1'b0;
      answer_rdata <= '0;
      answer_fail  <= 1'b0;
      answer_timeout <= 1'b0;
    end else begin
      answer <= 1'b0;
      age    <= age + 1'b1;
      case (front_state)
        F_IDLE:
          if (pick_valid) begin
            served_eth <= pick_eth;
            held_write <= pick_write;
            held_addr  <= pick_addr;
            held_wdata <= pick_wdata;
            active     <= target;
            age        <= 9'd1;
            if (target == TARGET_NONE || target == TARGET_READ_ONLY) begin
              answer         <= 1'b1;
              answer_rdata   <= '0;
              answer_fail    <= 1'b1;
              answer_timeout <= 1'b0;
              front_state    <= F_RELEASE;
            end else begin
              front_state <= F_WAIT;
            end
          end

        F_WAIT:
          if (!served_valid) begin
            front_state <= F_IDLE;
          end else if (age == 9'(ACCESS_TIMEOUT)) begin
            answer         <= 1'b1;
            answer_rdata   <= '0;
            answer_fail    <= 1'b1;
            answer_timeout <= 1'b1;
            front_state    <= F_RELEASE;
          end else if (available) begin
            ctrl_request <= active == TARGET_CTRL;
            flash_request <= active == TARGET_FLASH;
            rx_request   <= active == TARGET_RX;
            tx_request   <= active == TARGET_TX || active == TARGET_LINKS;
            front_state  <= F_REQUEST;
          end

        F_REQUEST:
          if (answered) begin
            ctrl_request <= 1'b0;
            flash_request <= 1'b0;
            rx_request   <= 1'b0;
            tx_request   <= 1'b0;
            answer         <= 1'b1;
            answer_rdata   <= answer_data;
            answer_fail    <= answer_error;
            answer_timeout <= 1'b0;
            front_state    <= F_RELEASE;
          end else if (age == 9'(ACCESS_TIMEOUT)) begin
            ctrl_request <= 1'b0;
            flash_request <= 1'b0;
            rx_request   <= 1'b0;
            tx_request   <= 1'b0;
            answer         <= 1'b1;
            answer_rdata   <= '0;
            answer_fail    <= 1'b1;
            answer_timeout <= 1'b1;
            front_state    <= F_RELEASE;
          end

        // A new access starts only after the served request has been low
        F_RELEASE:
          if (!served_valid)
            front_state <= F_IDLE;

        default: front_state <= F_IDLE;
      endcase
    end

  // Answer the master that was served
  assign bus_ready     = answer && !served_eth;
  assign bus_rdata     = answer_rdata;
  assign bus_error     = answer_fail;
  assign eth_bus_ready = answer && served_eth;
  assign eth_bus_rdata = answer_rdata;
  assign eth_bus_error = answer_fail;
  assign eth_bus_timeout = answer_timeout;

  // ctrl soft reset, stretched from the register write. The links drain
  // first, and accesses that start meanwhile wait for the reset.
  always_ff @(posedge ctrl_clk or posedge ctrl_hard_rst)
    if (ctrl_hard_rst) begin
      drain_timer     <= '0;
      soft_timer      <= '0;
      ctrl_soft_reset <= 1'b0;
      ctrl_drain      <= 1'b0;
    end else begin
      if (soft_request && drain_timer == 0 && soft_timer == 0)
        drain_timer <= 5'(DRAIN_CYCLES);
      else if (drain_timer != 0)
        drain_timer <= drain_timer - 1'b1;

      if (drain_timer == 5'd1)
        soft_timer <= 5'(SOFT_RESET_CYCLES);
      else if (soft_timer != 0)
        soft_timer <= soft_timer - 1'b1;

      ctrl_soft_reset <= drain_timer == 5'd1 || soft_timer != 0;
      ctrl_drain      <= soft_request || drain_timer != 0 || soft_timer != 0;
    end

  assign ctrl_pending = soft_request || drain_timer != 0;

  // The flash updater takes the held fields like a ctrl register
  assign flash_write = held_write;
  assign flash_addr  = held_addr[6:0];
  assign flash_wdata = held_wdata;

  // eth soft resets, started 200 us after the write so that the reply
  // datagram that answers it has left the card. Bits written while one is
  // pending join it without moving its start.
  logic [1:0]  eth_soft_request;
  logic [1:0]  eth_pending;
  logic [1:0]  eth_active;
  logic [13:0] eth_delay;
  logic [4:0]  eth_hold;

  always_ff @(posedge ctrl_clk or posedge ctrl_hard_rst)
    if (ctrl_hard_rst) begin
      eth_pending       <= '0;
      eth_active        <= '0;
      eth_delay         <= '0;
      eth_hold          <= '0;
      eth_rx_soft_reset <= 1'b0;
      eth_tx_soft_reset <= 1'b0;
    end else begin
      if (eth_delay > 14'd1) begin
        eth_pending <= eth_pending | eth_soft_request;
        eth_delay   <= eth_delay - 1'b1;
      end else if (eth_soft_request != 0) begin
        eth_pending <= eth_soft_request;
        eth_delay   <= 14'(ETH_RESET_DELAY_CYCLES);
      end else begin
        eth_delay <= '0;
      end

      if (eth_delay == 14'd1) begin
        eth_active <= eth_pending;
        eth_hold   <= 5'(SOFT_RESET_CYCLES);
      end else if (eth_hold != 0) begin
        eth_hold <= eth_hold - 1'b1;
      end

      eth_rx_soft_reset <= eth_hold != 0 && eth_active[0];
      eth_tx_soft_reset <= eth_hold != 0 && eth_active[1];
    end

  // ctrl registers
  logic [$clog2(CTRL_STATUS_WORDS)-1:0] status_index;

  assign status_index = held_addr[$clog2(CTRL_STATUS_WORDS)-1:0];

  always_ff @(posedge ctrl_clk or posedge ctrl_rst)
    if (ctrl_rst) begin
      ctrl_answered <= 1'b0;
      ctrl_rdata    <= '0;
      ctrl_error    <= 1'b0;
      soft_request  <= 1'b0;
      rx_soft_reset <= 1'b0;
      tx_soft_reset <= 1'b0;
      eth_soft_request <= '0;
      slot_number   <= '0;
      orbit_length  <= ORBIT_LENGTH_DEFAULT;
      hbf_length    <= HBF_LENGTH_DEFAULT;
      hbf_per_stf   <= HBF_PER_STF_DEFAULT;
    end else begin
      ctrl_answered <= 1'b0;
      soft_request  <= 1'b0;
      rx_soft_reset <= 1'b0;
      tx_soft_reset <= 1'b0;
      eth_soft_request <= '0;
      if (ctrl_request && !ctrl_answered) begin
        ctrl_answered <= 1'b1;
        ctrl_rdata    <= '0;
        ctrl_error    <= 1'b0;
        if (held_addr < 16'(CTRL_STATUS_WORDS)) begin
          ctrl_rdata <= ctrl_status[status_index];
        end else begin
          case (held_addr)
            ADDR_SOFT_RESET:
              if (held_write) begin
                if (held_wdata[31:5] != 0)
                  ctrl_error <= 1'b1;
                else begin
                  rx_soft_reset    <= held_wdata[0];
                  tx_soft_reset    <= held_wdata[1];
                  soft_request     <= held_wdata[2];
                  eth_soft_request <= held_wdata[4:3];
                end
              end
            ADDR_SLOT_NUMBER:
              if (!held_write)
                ctrl_rdata <= 32'(slot_number);
              else if (held_wdata[31:4] != 0)
                ctrl_error <= 1'b1;
              else
                slot_number <= held_wdata[3:0];
            ADDR_ORBIT_LENGTH:
              if (!held_write)
                ctrl_rdata <= 32'(orbit_length);
              else if (held_wdata[31:12] != 0 || held_wdata[1:0] != 0 || held_wdata[11:0] < 12'd64)
                ctrl_error <= 1'b1;
              else
                orbit_length <= held_wdata[11:0];
            ADDR_HBF_LENGTH:
              if (!held_write)
                ctrl_rdata <= 32'(hbf_length);
              else if (held_wdata[31:8] != 0 || held_wdata[7:0] == 0)
                ctrl_error <= 1'b1;
              else
                hbf_length <= held_wdata[7:0];
            ADDR_HBF_PER_STF:
              if (!held_write)
                ctrl_rdata <= 32'(hbf_per_stf);
              else if (held_wdata[31:16] != 0 || held_wdata[15:0] == 0)
                ctrl_error <= 1'b1;
              else
                hbf_per_stf <= held_wdata[15:0];
            default:
              ctrl_error <= 1'b1;
          endcase
        end
      end
    end

  // rx bridge: four-phase handshake, the held request fields cross as
  // data because they are stable from before the request until the answer
  logic rx_request_seen;
  logic rx_ack_rx;
  logic rx_ack_seen;

  sync_bits #(.WIDTH(1)) rx_request_sync (
    .clk (rx_clk), .rst (rx_rst), .d (rx_request), .q (rx_request_seen)
  );

  always_ff @(posedge rx_clk or posedge rx_rst)
    if (rx_rst) begin
      rx_ack_rx <= 1'b0;
      rx_rdata  <= '0;
    end else if (rx_request_seen && !rx_ack_rx) begin
      rx_rdata  <= rx_status[held_addr[$clog2(RX_STATUS_WORDS)-1:0]];
      rx_ack_rx <= 1'b1;
    end else if (!rx_request_seen) begin
      rx_ack_rx <= 1'b0;
    end

  sync_bits #(.WIDTH(1)) rx_ack_sync (
    .clk (ctrl_clk), .rst (ctrl_hard_rst), .d (rx_ack_rx), .q (rx_ack_seen)
  );

  assign rx_ack = rx_ack_seen;

  // tx bridge, also the path to the link registers
  typedef enum logic [1:0] {T_IDLE, T_LINK, T_ANSWER} tx_state_t;

  tx_state_t tx_state;
  logic      tx_request_seen;
  logic      tx_ack_tx;
  logic      tx_ack_seen;

  sync_bits #(.WIDTH(1)) tx_request_sync (
    .clk (tx_clk), .rst (tx_rst), .d (tx_request), .q (tx_request_seen)
  );

  always_ff @(posedge tx_clk or posedge tx_rst)
    if (tx_rst) begin
      tx_state       <= T_IDLE;
      tx_ack_tx      <= 1'b0;
      tx_rdata       <= '0;
      tx_error       <= 1'b0;
      link_reg_valid <= 1'b0;
      link_reg_write <= 1'b0;
      link_reg_addr  <= '0;
      link_reg_wdata <= '0;
    end else begin
      case (tx_state)
        T_IDLE:
          if (tx_request_seen) begin
            if (held_addr[15:12] == LINKS_BASE[15:12]) begin
              link_reg_valid <= 1'b1;
              link_reg_write <= held_write;
              link_reg_addr  <= held_addr[11:0];
              link_reg_wdata <= held_wdata;
              tx_state       <= T_LINK;
            end else begin
              tx_rdata  <= tx_status[held_addr[$clog2(TX_STATUS_WORDS)-1:0]];
              tx_error  <= 1'b0;
              tx_ack_tx <= 1'b1;
              tx_state  <= T_ANSWER;
            end
          end

        T_LINK:
          if (link_reg_ready) begin
            link_reg_valid <= 1'b0;
            tx_rdata       <= link_reg_rdata;
            tx_error       <= link_reg_error;
            tx_ack_tx      <= 1'b1;
            tx_state       <= T_ANSWER;
          end

        T_ANSWER:
          if (!tx_request_seen) begin
            tx_ack_tx <= 1'b0;
            tx_state  <= T_IDLE;
          end

        default: tx_state <= T_IDLE;
      endcase
    end

  sync_bits #(.WIDTH(1)) tx_ack_sync (
    .clk (ctrl_clk), .rst (ctrl_hard_rst), .d (tx_ack_tx), .q (tx_ack_seen)
  );

  assign tx_ack = tx_ack_seen;

endmodule
