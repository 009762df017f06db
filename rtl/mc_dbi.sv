// Data bus inversion (DC) encoder for one burst.
module mc_dbi (
  input  logic         enable,
  input  logic [255:0] data,
  output logic [255:0] wire_data,
  output logic [31:0]  dbi_n
);

  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
    logic [7:0] byte_data;
    logic [3:0] ones;
    logic       invert;

    assign byte_data = data[8*byte_index +: 8];

    // ONES COUNT
    always_comb begin
      ones = '0;
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        ones = ones + {3'b000, byte_data[bit_index]};
      end
    end

    // More than four zeros means fewer than four ones.
    assign invert = enable & (ones < 4'd4);
    assign wire_data[8*byte_index +: 8] = byte_data ^ {8{invert}};
    assign dbi_n[byte_index] = ~invert;
  end

endmodule
