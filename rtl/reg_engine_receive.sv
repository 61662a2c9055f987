// Request datagram receiver

module reg_engine_receive
  import reg_engine_pkg::*;
(
  input  logic        clk,
  input  logic        rst,

  input  logic        udp_rx_valid,
  output logic        udp_rx_ready,
  input  logic [7:0]  udp_rx_data,
  input  logic        udp_rx_last,
  input  logic [47:0] udp_rx_src_mac,
  input  logic [31:0] udp_rx_src_ip,
  input  logic [15:0] udp_rx_src_port,
  input  logic [15:0] udp_rx_length,

  output logic        datagram_valid,
  output logic        datagram_malformed,
  output logic [47:0] datagram_mac,
  output logic [31:0] datagram_ip,
  output logic [15:0] datagram_port,
  output logic [15:0] datagram_sequence,
  output logic [7:0]  datagram_count,
  output logic [8:0]  datagram_reply_words,
  input  logic        datagram_release,

  input  logic [8:0]  read_address,
  output logic [31:0] read_data
);

  // Request records of three words ({opcode, queued flag, link, words}, address, data).
  // Records are read only once the whole datagram is in, so a read never meets a write.
  logic        write_enable;
  logic [8:0]  write_address;
  logic [31:0] write_data;

  reg_engine_ram #(.DEPTH (512)) records (
    .clk           (clk),
    .write         (write_enable),
    .write_address (write_address),
    .write_data    (write_data),
    .read          (datagram_valid),
    .read_address  (read_address),
    .read_data     (read_data)
  );

  // Byte position
  logic        open;
  logic        take;
  logic [10:0] byte_count;
  logic [3:0]  request_byte;
  logic [6:0]  request_index;
  logic [8:0]  record_address;
  logic        storing;
  logic [23:0] field;
  logic [31:0] field_word;

  assign udp_rx_ready = open && !datagram_valid;
  assign take         = udp_rx_valid && udp_rx_ready;
  assign storing      = request_index < 7'(MAX_REQUESTS);
  assign field_word   = {field, udp_rx_data};

  // Current request
  logic [7:0]  opcode;
  logic [7:0]  link;
  logic        address_small;
  logic [15:0] words;
  logic        known_opcode;
  logic        single_word;
  logic        front_end;

  always_comb begin
    known_opcode = 1'b1;
    single_word  = 1'b1;
    front_end    = 1'b0;
    case (opcode)
      OP_REG_READ, OP_REG_WRITE: ;
      OP_FE_READ, OP_FE_WRITE:   front_end = 1'b1;
      OP_HISTORY_READ, OP_STATS_READ: single_word = 1'b0;
      default: known_opcode = 1'b0;
    endcase
  end

  // Checks of the whole datagram
  logic        bad;
  logic [9:0]  reply_words;
  logic [11:0] expected_length;
  logic        length_good;
  logic [10:0] request_words;

  assign length_good     = {1'b0, byte_count} + 12'd1 == expected_length
                           && udp_rx_length == 16'(expected_length);
  assign request_words   = {1'b0, field[7:0], udp_rx_data} > 17'd1023 ? 11'd1025
                           : 11'({field[7:0], udp_rx_data}) + 11'd2;

  always_ff @(posedge clk or posedge rst)
    if (rst) begin
      open                 <= 1'b0;
      datagram_valid       <= 1'b0;
      datagram_malformed   <= 1'b0;
      datagram_mac         <= '0;
      datagram_ip          <= '0;
      datagram_port        <= '0;
      datagram_sequence    <= '0;
      datagram_count       <= '0;
      datagram_reply_words <= '0;
      expected_length      <= '0;
      byte_count           <= '0;
      request_byte         <= '0;
      request_index        <= '0;
      record_address       <= '0;
      field                <= '0;
      opcode               <= '0;
      link                 <= '0;
      address_small        <= 1'b0;
      words                <= '0;
      bad                  <= 1'b0;
      reply_words          <= '0;
      write_enable         <= 1'b0;
      write_address        <= '0;
      write_data           <= '0;
    end else begin
      open         <= 1'b1;
      write_enable <= 1'b0;

      // Free the buffer for the next datagram
      if (datagram_release) begin
        datagram_valid    <= 1'b0;
        datagram_sequence <= '0;
        datagram_count    <= '0;
      end

      if (take) begin
        field <= field_word[23:0];
        if (byte_count != 11'h7FF) byte_count <= byte_count + 1'b1;

        // Take the endpoint with the first byte
        if (byte_count == '0) begin
          datagram_mac  <= udp_rx_src_mac;
          datagram_ip   <= udp_rx_src_ip;
          datagram_port <= udp_rx_src_port;
        end

        // Check the header
        if (byte_count < 11'd8) begin
          case (byte_count[2:0])
            3'd0: if (udp_rx_data != PROTOCOL_MAGIC[15:8]) bad <= 1'b1;
            3'd1: if (udp_rx_data != PROTOCOL_MAGIC[7:0]) bad <= 1'b1;
            3'd2: if (udp_rx_data != PROTOCOL_VERSION) bad <= 1'b1;
            3'd3: begin
              datagram_count  <= udp_rx_data;
              expected_length <= 12'd8 + {1'b0, udp_rx_data, 3'b000} + {2'b00, udp_rx_data, 2'b00};
              if (udp_rx_data == 8'd0 || udp_rx_data > 8'(MAX_REQUESTS)) bad <= 1'b1;
            end
            3'd4: datagram_sequence <= {udp_rx_data, 8'h00};
            3'd5: datagram_sequence[7:0] <= udp_rx_data;
            default: ;
          endcase
        end else begin
          // Collect the request fields
          request_byte <= request_byte == 4'd11 ? 4'd0 : request_byte + 1'b1;
          case (request_byte)
            4'd0: opcode <= udp_rx_data;
            4'd1: link <= udp_rx_data;
            4'd3: begin
              words <= field_word[15:0];
              if (!known_opcode
                  || (single_word && field_word[15:0] != 16'd1)
                  || (!single_word && field_word[15:0] == 16'd0)
                  || (front_end && link > 8'd15))
                bad <= 1'b1;
              reply_words <= 12'(reply_words) + 12'(request_words) > 12'd1023 ? 10'd1023
                             : reply_words + 10'(request_words);
            end
            4'd7: begin
              address_small <= field_word[31:16] == 16'd0;
              write_enable  <= storing;
              write_address <= record_address + 9'd1;
              write_data    <= field_word;
            end
            4'd8: begin
              write_enable  <= storing;
              write_address <= record_address;
              write_data    <= {opcode, 3'b000, front_end && address_small, link[3:0], words};
            end
            4'd11: begin
              write_enable  <= storing;
              write_address <= record_address + 9'd2;
              write_data    <= field_word;
              if (storing) begin
                request_index  <= request_index + 1'b1;
                record_address <= record_address + 9'd3;
              end
            end
            default: ;
          endcase
        end

        // Close the datagram and start over
        if (udp_rx_last) begin
          datagram_valid       <= 1'b1;
          datagram_malformed   <= bad || !length_good || reply_words > 10'(ENTRY_WORDS - 2);
          datagram_reply_words <= 9'd2 + reply_words[8:0];
          byte_count           <= '0;
          request_byte         <= '0;
          request_index        <= '0;
          record_address       <= '0;
          bad                  <= 1'b0;
          reply_words          <= '0;
          expected_length      <= '0;
        end
      end
    end

endmodule
