// Coverage check input
package beta_pkg;
  localparam int WIDTH = 4;
endpackage
