// Pad cell for Verilator runs of the netlist

// Yosys's own model decides the enable in an always block, which Verilator
// cannot resolve into a tristate at a top-level pin. Put this file ahead of
// cells_sim.v so that Verilator keeps it and drops the later definition.
module TRELLIS_IO #(
  parameter DIR = "INPUT"
) (
  inout  wire B,
  input  wire I,
  input  wire T,
  output wire O
);

  if (DIR == "INPUT") begin : input_pad
    assign O = B;
  end else if (DIR == "OUTPUT") begin : output_pad
    assign B = T ? 1'bz : I;
    assign O = 1'b0;
  end else begin : bidirectional_pad
    assign B = T ? 1'bz : I;
    assign O = B;
  end

endmodule
