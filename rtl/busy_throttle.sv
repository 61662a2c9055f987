// Busy merge and trigger throttle

module busy_throttle (
  input  logic        clk,
  input  logic        rst,

  input  logic [15:0] link_enable,
  input  logic [15:0] link_busy,
  input  logic        busy_holdover,
  input  logic        busy_calibration,
  input  logic        busy_downlink,

  input  logic        bx_strobe,
  input  logic        bc0,
  input  logic [15:0] code,

  output logic        card_busy,
  output logic [15:0] busy_links,

  output logic        strobe_out,
  output logic        bc0_out,
  output logic        busy_out,
  output logic [1:0]  side_strobe,
  output logic [1:0]  side_bc0,
  output logic [4:0]  side_index [2],

  output logic        accepted,
  output logic        rejected,
  output logic [4:0]  decided_index,
  output logic [31:0] accepted_count,
  output logic [31:0] rejected_count
);

  import link_pkg::*;

  logic       card_condition;
  logic       card_wide;
  logic [1:0] side_busy;
  logic       present;
  logic       timing_code;
  logic       accept;
  logic [4:0] index;

  // Merge the busy conditions
  // The card-wide conditions pass two flops, as they may come from deep logic
  // elsewhere and the crossing times its per-entry busy to that count. The
  // links of each side are merged into one flop on that side, which keeps
  // every path from a link unit short, and card_busy combines the three
  // flops without another stage.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      card_condition <= 1'b1;
      card_wide      <= 1'b1;
      side_busy      <= '1;
      busy_links     <= '1;
    end else begin
      card_condition <= busy_holdover || busy_calibration || busy_downlink;
      card_wide      <= card_condition;
      side_busy[0]   <= |(link_enable[7:0] & link_busy[7:0]);
      side_busy[1]   <= |(link_enable[15:8] & link_busy[15:8]);
      busy_links     <= link_enable & link_busy;
    end
  end

  assign card_busy = card_wide || side_busy != 2'b00;

  // Accept a code unless busy, ORBIT and HB always
  assign present     = code != 16'h0000;
  assign timing_code = code[0] || code[1];
  assign accept      = bx_strobe && present && (!card_busy || timing_code);
  assign index       = trigger_index(code);

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      strobe_out     <= 1'b0;
      bc0_out        <= 1'b0;
      busy_out       <= 1'b1;
      accepted       <= 1'b0;
      rejected       <= 1'b0;
      decided_index  <= '0;
      accepted_count <= '0;
      rejected_count <= '0;
    end else begin
      strobe_out <= bx_strobe;
      accepted   <= accept;
      rejected   <= bx_strobe && present && !accept;
      if (bx_strobe) begin
        bc0_out       <= bc0;
        busy_out      <= card_busy;
        decided_index <= index;
      end
      if (accept)                              accepted_count <= accepted_count + 1'b1;
      if (bx_strobe && present && !accept)     rejected_count <= rejected_count + 1'b1;
    end
  end

  // Copy the decision for each side of the die
  // Each side's framers take their own copy, which is kept so that synthesis
  // does not merge the two into one flop that drives all sixteen links.
  for (genvar side = 0; side < 2; side++) begin : copy
    (* keep *)
    always_ff @(posedge clk or posedge rst) begin
      if (rst) begin
        side_strobe[side] <= 1'b0;
        side_bc0[side]    <= 1'b0;
        side_index[side]  <= '0;
      end else begin
        side_strobe[side] <= bx_strobe;
        if (bx_strobe) begin
          side_bc0[side]   <= bc0;
          side_index[side] <= accept ? index : 5'd0;
        end
      end
    end
  end

endmodule
