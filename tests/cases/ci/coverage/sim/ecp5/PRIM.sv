// Coverage check input
module PRIM (input logic clock, output logic out);
  always @(posedge clock) out <= ~out;
endmodule
