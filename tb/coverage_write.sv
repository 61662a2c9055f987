// Coverage write
/* verilator coverage_off */
module coverage_write;

  // Write the counts before the model is deleted, since the testbench's own main never does.
  final $c("vlSymsp->_vm_contextp__->coveragep()->write();");

endmodule

bind ttc_top coverage_write coverage_write ();
/* verilator coverage_on */
