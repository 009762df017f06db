// Write data buffer of one channel, written from the fabric and read by the channel.
module mc_write_buffer (
  input  logic         write_clk,
  input  logic         write_enable,
  input  logic [5:0]   write_index,
  input  logic [255:0] write_data,
  input  logic         read_clk,
  input  logic         read_enable,
  input  logic [5:0]   read_index,
  output logic [255:0] read_data
);

  // One macro per 64-bit quarter of the burst
  for (genvar quarter = 0; quarter < 4; quarter++) begin : g_macro
    mc_sram_64x64 u_sram (
      .write_clk     (write_clk),
      .write_enable  (write_enable),
      .write_address (write_index),
      .write_data    (write_data[64*quarter +: 64]),
      .read_clk      (read_clk),
      .read_enable   (read_enable),
      .read_address  (read_index),
      .read_data     (read_data[64*quarter +: 64])
    );
  end

endmodule
