// Block RAM and pad cell checks
`timescale 1ps/1ps

module tb_cells;

  localparam [35:0] FIRST_WORD = 36'h9_8765_4321;

  reg         clock = 1'b0;
  reg  [8:0]  write_address = 9'd0;
  reg  [8:0]  read_address = 9'd0;
  reg  [3:0]  byte_enable = 4'h0;
  reg  [35:0] write_word = 36'd0;
  reg         read_enable = 1'b0;
  reg         read_reset = 1'b0;
  wire [35:0] read_word;
  integer     failures = 0;
  integer     checks = 0;

  always #4000 clock = ~clock;

  // Block RAM as Yosys maps a 36-bit memory
  DP16KD #(
    .DATA_WIDTH_A        (36),
    .DATA_WIDTH_B        (36),
    .REGMODE_A           ("NOREG"),
    .REGMODE_B           ("NOREG"),
    .RESETMODE           ("ASYNC"),
    .ASYNC_RESET_RELEASE ("ASYNC"),
    .CSDECODE_A          ("0b000"),
    .CSDECODE_B          ("0b000"),
    .CLKAMUX             ("CLKA"),
    .CLKBMUX             ("CLKB"),
    .GSR                 ("DISABLED")
  ) memory (
    .DIA17 (write_word[17]), .DIA16 (write_word[16]), .DIA15 (write_word[15]), .DIA14 (write_word[14]),
    .DIA13 (write_word[13]), .DIA12 (write_word[12]), .DIA11 (write_word[11]), .DIA10 (write_word[10]),
    .DIA9 (write_word[9]), .DIA8 (write_word[8]), .DIA7 (write_word[7]), .DIA6 (write_word[6]),
    .DIA5 (write_word[5]), .DIA4 (write_word[4]), .DIA3 (write_word[3]), .DIA2 (write_word[2]),
    .DIA1 (write_word[1]), .DIA0 (write_word[0]),
    .ADA13 (write_address[8]), .ADA12 (write_address[7]), .ADA11 (write_address[6]), .ADA10 (write_address[5]),
    .ADA9 (write_address[4]), .ADA8 (write_address[3]), .ADA7 (write_address[2]), .ADA6 (write_address[1]),
    .ADA5 (write_address[0]), .ADA4 (1'b0), .ADA3 (byte_enable[3]), .ADA2 (byte_enable[2]),
    .ADA1 (byte_enable[1]), .ADA0 (byte_enable[0]),
    .CEA (1'b1), .OCEA (1'b0), .CLKA (clock), .WEA (1'b1), .RSTA (1'b0),
    .CSA2 (1'b0), .CSA1 (1'b0), .CSA0 (1'b0),
    .DOA17 (read_word[17]), .DOA16 (read_word[16]), .DOA15 (read_word[15]), .DOA14 (read_word[14]),
    .DOA13 (read_word[13]), .DOA12 (read_word[12]), .DOA11 (read_word[11]), .DOA10 (read_word[10]),
    .DOA9 (read_word[9]), .DOA8 (read_word[8]), .DOA7 (read_word[7]), .DOA6 (read_word[6]),
    .DOA5 (read_word[5]), .DOA4 (read_word[4]), .DOA3 (read_word[3]), .DOA2 (read_word[2]),
    .DOA1 (read_word[1]), .DOA0 (read_word[0]),
    .DIB17 (write_word[35]), .DIB16 (write_word[34]), .DIB15 (write_word[33]), .DIB14 (write_word[32]),
    .DIB13 (write_word[31]), .DIB12 (write_word[30]), .DIB11 (write_word[29]), .DIB10 (write_word[28]),
    .DIB9 (write_word[27]), .DIB8 (write_word[26]), .DIB7 (write_word[25]), .DIB6 (write_word[24]),
    .DIB5 (write_word[23]), .DIB4 (write_word[22]), .DIB3 (write_word[21]), .DIB2 (write_word[20]),
    .DIB1 (write_word[19]), .DIB0 (write_word[18]),
    .ADB13 (read_address[8]), .ADB12 (read_address[7]), .ADB11 (read_address[6]), .ADB10 (read_address[5]),
    .ADB9 (read_address[4]), .ADB8 (read_address[3]), .ADB7 (read_address[2]), .ADB6 (read_address[1]),
    .ADB5 (read_address[0]), .ADB4 (1'b0), .ADB3 (1'b0), .ADB2 (1'b0), .ADB1 (1'b0), .ADB0 (1'b0),
    .CEB (read_enable), .OCEB (1'b1), .CLKB (clock), .WEB (1'b0), .RSTB (read_reset),
    .CSB2 (1'b0), .CSB1 (1'b0), .CSB0 (1'b0),
    .DOB17 (read_word[35]), .DOB16 (read_word[34]), .DOB15 (read_word[33]), .DOB14 (read_word[32]),
    .DOB13 (read_word[31]), .DOB12 (read_word[30]), .DOB11 (read_word[29]), .DOB10 (read_word[28]),
    .DOB9 (read_word[27]), .DOB8 (read_word[26]), .DOB7 (read_word[25]), .DOB6 (read_word[24]),
    .DOB5 (read_word[23]), .DOB4 (read_word[22]), .DOB3 (read_word[21]), .DOB2 (read_word[20]),
    .DOB1 (read_word[19]), .DOB0 (read_word[18])
  );

  // Output and bidirectional pads, released and driven
  reg  pad_enable_n = 1'b1;
  reg  pad_data = 1'b0;
  wire output_pin;
  wire bidirectional_pin;
  wire pad_input;

  pullup (output_pin);
  pullup (bidirectional_pin);

  TRELLIS_IO #(.DIR ("OUTPUT")) output_pad (.B (output_pin), .I (pad_data), .T (pad_enable_n), .O ());
  TRELLIS_IO #(.DIR ("BIDIR")) bidirectional_pad (.B (bidirectional_pin), .I (pad_data), .T (pad_enable_n),
                                                  .O (pad_input));

  task expect_word(input [35:0] expected, input [8*48-1:0] what);
    begin
      checks = checks + 1;
      if (read_word !== expected) begin
        failures = failures + 1;
        $display("FAIL %0s: read 0x%09h, expected 0x%09h", what, read_word, expected);
      end else begin
        $display("pass %0s", what);
      end
    end
  endtask

  task expect_pin(input value, input expected, input [8*48-1:0] what);
    begin
      checks = checks + 1;
      if (value !== expected) begin
        failures = failures + 1;
        $display("FAIL %0s: %b, expected %b", what, value, expected);
      end else begin
        $display("pass %0s", what);
      end
    end
  endtask

  // Step to just after the next rising edge
  task step;
    begin
      @(posedge clock);
      #1000;
    end
  endtask

  initial begin
    // Read the zero contents
    read_address = 9'd5;
    read_enable = 1'b1;
    step;
    expect_word(36'd0, "zero contents");

    // Write a whole word, then read it
    write_address = 9'd5;
    write_word = FIRST_WORD;
    byte_enable = 4'hf;
    read_address = 9'd6;
    step;
    byte_enable = 4'h0;
    read_address = 9'd5;
    step;
    expect_word(FIRST_WORD, "whole word");

    // Write bytes 1 and 3 alone
    write_word = 36'h0_0000_0000;
    byte_enable = 4'b1010;
    read_address = 9'd6;
    step;
    byte_enable = 4'h0;
    read_address = 9'd5;
    step;
    expect_word(FIRST_WORD & ~{9'h1ff, 9'h000, 9'h1ff, 9'h000}, "bytes 1 and 3");

    // Hold the output while the clock enable is low
    read_enable = 1'b0;
    read_address = 9'd6;
    step;
    expect_word(FIRST_WORD & ~{9'h1ff, 9'h000, 9'h1ff, 9'h000}, "held with CEB low");

    // Clear the output at once on RSTB
    #500;
    read_reset = 1'b1;
    #10;
    expect_word(36'd0, "asynchronous reset");
    read_reset = 1'b0;

    // Read and write one word on the same edge
    read_enable = 1'b1;
    read_address = 9'd7;
    write_address = 9'd7;
    write_word = 36'h1_2345_6789;
    byte_enable = 4'hf;
    step;
    byte_enable = 4'h0;
`ifndef VERILATOR
    expect_word(36'bx, "collision gives x");
`endif
    step;
    expect_word(36'h1_2345_6789, "written despite the collision");

    // Release and drive the pads
    pad_enable_n = 1'b1;
    #10;
    expect_pin(output_pin, 1'b1, "released output pulled up");
    expect_pin(pad_input, 1'b1, "released bidirectional pad reads the pull-up");
    pad_enable_n = 1'b0;
    pad_data = 1'b0;
    #10;
    expect_pin(output_pin, 1'b0, "driven output");
    expect_pin(bidirectional_pin, 1'b0, "driven bidirectional pad");
    expect_pin(pad_input, 1'b0, "bidirectional pad reads its own drive");

    if (failures == 0)
      $display("cells: PASS, %0d checks", checks);
    else
      $display("cells: FAIL, %0d of %0d checks failed", failures, checks);
    $finish;
  end

endmodule
