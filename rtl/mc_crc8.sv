// CRC-8 (x^8+x^2+x+1) of each byte lane of a burst as sent on the wire.
module mc_crc8 (
  input  logic [255:0] data,
  input  logic [31:0]  dbi_n,
  output logic [15:0]  crc
);

  localparam int MESSAGE_BITS = 144;

  // Each CRC bit is the parity of a fixed set of message bits, because the
  // code is linear and starts from zero. The sets are worked out here from the
  // serial definition so that synthesis sees one flat XOR tree per bit.
  function automatic logic [MESSAGE_BITS-1:0] crc_mask(input logic [2:0] crc_bit);
    logic [MESSAGE_BITS-1:0] state [8];
    logic [MESSAGE_BITS-1:0] feedback;
    for (int index = 0; index < 8; index++) begin
      state[index] = '0;
    end
    for (int position = 0; position < MESSAGE_BITS; position++) begin
      feedback = state[7];
      feedback[position] = ~feedback[position];
      for (int index = 7; index > 2; index--) begin
        state[index] = state[index - 1];
      end
      state[2] = state[1] ^ feedback;
      state[1] = state[0] ^ feedback;
      state[0] = feedback;
    end
    return state[crc_bit];
  endfunction

  for (genvar lane = 0; lane < 2; lane++) begin : g_lane
    logic [MESSAGE_BITS-1:0] message;

    // MESSAGE ORDER
    // Position 0 is fed first: per beat, bits 7 down to 0 of the lane's byte, then its DBI bit.
    for (genvar beat = 0; beat < 16; beat++) begin : g_beat
      for (genvar bit_index = 0; bit_index < 8; bit_index++) begin : g_bit
        assign message[9*beat + 7 - bit_index] = data[16*beat + 8*lane + bit_index];
      end
      assign message[9*beat + 8] = dbi_n[2*beat + lane];
    end

    // PARITY TREES
    for (genvar crc_bit = 0; crc_bit < 8; crc_bit++) begin : g_crc_bit
      localparam logic [MESSAGE_BITS-1:0] MASK = crc_mask(3'(crc_bit));
      assign crc[8*lane + crc_bit] = ^(message & MASK);
    end
  end

endmodule
