// Block RAM queues and record output

// The file list is fixed, so the queue shares the file of the record output.
// verilator lint_off DECLFILENAME
module link_fifo #(
  parameter int WIDTH  = 64,
  parameter int DEPTH  = 512,
  parameter bit STAGED = 1'b0
) (
  input  logic                     clk,
  input  logic                     rst,

  input  logic                     write,
  input  logic [WIDTH-1:0]         write_data,
  output logic                     full,
  output logic [$clog2(DEPTH):0]   stored,

  output logic                     read_valid,
  output logic [WIDTH-1:0]         read_data,
  input  logic                     read
);

  localparam int ADDRESS_BITS = $clog2(DEPTH);

  // A fetch never reads the word being written, so the RAM needs no
  // collision logic
  (* no_rw_check *)
  logic [WIDTH-1:0]        memory [DEPTH];
  logic [WIDTH-1:0]        memory_data;
  logic [ADDRESS_BITS-1:0] write_pointer;
  logic [ADDRESS_BITS-1:0] read_pointer;
  logic                    accepted;
  logic                    almost_full;
  logic                    filled;
  logic                    fetching;
  logic                    staging;
  logic [WIDTH-1:0]        staged_data;
  logic                    fetch;

  assign accepted    = write && !full;
  assign almost_full = stored == (ADDRESS_BITS + 1)'(DEPTH - 1);

  // Fetch the next entry when the output register frees up
  // filled is set when the RAM held an entry or took one in the last cycle.
  // It can be stale only after a fetch, and fetching blocks the next fetch
  // anyway, so the stored count stays off this path.
  assign fetch = filled && !fetching && !staging && (!read_valid || read);

  always_ff @(posedge clk) begin
    if (accepted) memory[write_pointer] <= write_data;
    if (fetch) memory_data <= memory[read_pointer];
  end

  // Stage the RAM word in a flop of its own when the output register has a
  // far reader. The block RAM's output leaves about 4.3 ns after the clock,
  // so only a flop beside it can take it within a cycle.
  always_ff @(posedge clk) staged_data <= memory_data;

  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      write_pointer <= '0;
      read_pointer  <= '0;
      stored        <= '0;
      full          <= 1'b0;
      filled        <= 1'b0;
      fetching      <= 1'b0;
      staging       <= 1'b0;
      read_valid    <= 1'b0;
      read_data     <= '0;
    end else begin
      if (accepted) write_pointer <= write_pointer + 1'b1;
      if (fetch) read_pointer <= read_pointer + 1'b1;

      // Count the entries in the RAM, with the full flag a cycle ahead
      if (accepted && !fetch)      stored <= stored + 1'b1;
      else if (fetch && !accepted) stored <= stored - 1'b1;
      full     <= !fetch && (full || almost_full && accepted);
      filled   <= stored != '0 || accepted;
      fetching <= fetch;
      staging  <= STAGED && fetching;

      if (STAGED ? staging : fetching) begin
        read_valid <= 1'b1;
        read_data  <= STAGED ? staged_data : memory_data;
      end else if (read) begin
        read_valid <= 1'b0;
      end
    end
  end

endmodule
// verilator lint_on DECLFILENAME

module return_buffers (
  input  logic             clk,
  input  logic             rst,

  input  logic [15:0]      head_valid,
  input  logic [1:0]       head_kind [16],
  input  logic [35:0]      head_data [16],
  output logic [15:0]      head_take,

  input  logic [15:0]      reply_valid,
  input  logic [43:0]      reply_data [16],
  output logic [15:0]      reply_take,

  output logic             rec_valid,
  input  logic             rec_ready,
  output logic [3:0]       rec_link,
  output logic [1:0]       rec_type,
  output logic [35:0]      rec_data,

  output logic             sc_rep_valid,
  input  logic             sc_rep_ready,
  output logic [3:0]       sc_rep_link,
  output logic [7:0]       sc_rep_seq,
  output logic [3:0]       sc_rep_status,
  output logic [31:0]      sc_rep_data
);

  logic [3:0]  pointer;
  logic [3:0]  side_pointer;
  logic [1:0]  side_valid;
  logic [1:0]  side_kind [2];
  logic [35:0] side_data [2];
  logic [1:0]  side_reply_valid;
  logic [43:0] side_reply [2];
  logic        candidate_valid;
  logic [3:0]  candidate_link;
  logic [1:0]  candidate_kind;
  logic [35:0] candidate_data;
  logic        candidate_reply_valid;
  logic [43:0] candidate_reply;
  logic        accept_record;
  logic        accept_reply;

  assign accept_record = candidate_valid && (!rec_valid || rec_ready);
  assign accept_reply  = candidate_reply_valid && (!sc_rep_valid || sc_rep_ready);

  // Visit one link per cycle
  // Each side's heads are taken into flops on their own side first, and the
  // candidate a cycle later. A record and a reply of a link are handed over
  // independently, so a reply never waits for a record. A candidate that
  // finds its output busy is left in its link and is offered again when the
  // pointer comes round, 16 cycles later, so a head is never taken twice.
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      pointer               <= '0;
      side_pointer          <= '0;
      side_valid            <= '0;
      side_kind             <= '{default: '0};
      side_data             <= '{default: '0};
      side_reply_valid      <= '0;
      side_reply            <= '{default: '0};
      candidate_valid       <= 1'b0;
      candidate_link        <= '0;
      candidate_kind        <= '0;
      candidate_data        <= '0;
      candidate_reply_valid <= 1'b0;
      candidate_reply       <= '0;
      head_take             <= '0;
      reply_take            <= '0;
    end else begin
      pointer      <= pointer + 4'd1;
      side_pointer <= pointer;
      for (int side = 0; side < 2; side++) begin
        side_valid[side]       <= head_valid[{side[0], pointer[2:0]}];
        side_kind[side]        <= head_kind[{side[0], pointer[2:0]}];
        side_data[side]        <= head_data[{side[0], pointer[2:0]}];
        side_reply_valid[side] <= reply_valid[{side[0], pointer[2:0]}];
        side_reply[side]       <= reply_data[{side[0], pointer[2:0]}];
      end
      candidate_valid       <= side_valid[side_pointer[3]];
      candidate_link        <= side_pointer;
      candidate_kind        <= side_kind[side_pointer[3]];
      candidate_data        <= side_data[side_pointer[3]];
      candidate_reply_valid <= side_reply_valid[side_pointer[3]];
      candidate_reply       <= side_reply[side_pointer[3]];
      head_take             <= accept_record ? 16'(1) << candidate_link : '0;
      reply_take            <= accept_reply ? 16'(1) << candidate_link : '0;
    end
  end

  // Hold each output until it is taken
  always_ff @(posedge clk or posedge rst) begin
    if (rst) begin
      rec_valid     <= 1'b0;
      rec_link      <= '0;
      rec_type      <= '0;
      rec_data      <= '0;
      sc_rep_valid  <= 1'b0;
      sc_rep_link   <= '0;
      sc_rep_seq    <= '0;
      sc_rep_status <= '0;
      sc_rep_data   <= '0;
    end else begin
      if (accept_record) begin
        rec_valid <= 1'b1;
        rec_link  <= candidate_link;
        rec_type  <= candidate_kind;
        rec_data  <= candidate_data;
      end else if (rec_ready) begin
        rec_valid <= 1'b0;
      end

      if (accept_reply) begin
        sc_rep_valid  <= 1'b1;
        sc_rep_link   <= candidate_link;
        sc_rep_seq    <= candidate_reply[43:36];
        sc_rep_status <= candidate_reply[35:32];
        sc_rep_data   <= candidate_reply[31:0];
      end else if (sc_rep_ready) begin
        sc_rep_valid <= 1'b0;
      end
    end
  end

endmodule
