// Reset synchronizer

module reset_sync #(
  parameter int STAGES = 2
) (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  logic [STAGES-1:0] chain;

  // Assert at once, release on the clock
  always_ff @(posedge clk or posedge rst_in)
    if (rst_in)
      chain <= '1;
    else
      chain <= {chain[STAGES-2:0], 1'b0};

  assign rst_out = chain[STAGES-1];

endmodule

// The file list is fixed, so the reset copy shares the synchronizer's file.
// verilator lint_off DECLFILENAME
module reset_copy (
  input  logic clk,
  input  logic rst_in,
  output logic rst_out
);

  // Copy a synchronized reset one cycle later, for one unit's loads
  // Every copy of a domain's reset releases in the same cycle. Each is kept
  // apart, so that the placer can put it beside the unit it drives.
  (* keep *)
  always_ff @(posedge clk or posedge rst_in)
    if (rst_in)
      rst_out <= 1'b1;
    else
      rst_out <= 1'b0;

endmodule
// verilator lint_on DECLFILENAME
