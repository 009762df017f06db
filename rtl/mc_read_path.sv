// Read data path from the DFI read inputs to the read return register.
module mc_read_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic         cfg_dbi_enable,
  input  logic         dfi_rddata_valid,
  input  logic [255:0] dfi_rddata,
  input  logic [31:0]  dfi_rddata_dbi_n,
  input  logic [15:0]  dfi_rdcrc,
  output logic         rd_check_valid,
  output logic         rd_check_ok,
  output logic [255:0] rret_data,
  output logic         rd_busy
);

  logic         input_valid;
  logic         return_valid;
  logic         data_enable;
  logic         data_clk;
  logic [255:0] input_data;
  logic [31:0]  input_dbi_n;
  logic [15:0]  input_crc;
  logic [15:0]  received_crc;
  logic [255:0] checked_data;
  logic [31:0]  checked_dbi_n;
  logic [255:0] inversion;

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      input_valid <= 1'b0;
      rd_check_valid <= 1'b0;
      rd_check_ok <= 1'b0;
      return_valid <= 1'b0;
    end else begin
      input_valid <= dfi_rddata_valid;
      rd_check_valid <= input_valid;
      rd_check_ok <= input_valid & (received_crc == input_crc);
      return_valid <= rd_check_valid;
    end
  end

  assign rd_busy = input_valid | rd_check_valid | return_valid;

  // DATA CLOCK GATE
  // The port valid opens the gate directly, because no read issue is known
  // here and the input register must catch the burst in its own cycle.
  assign data_enable = dfi_rddata_valid | input_valid | rd_check_valid;

  mc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // INPUT REGISTERS
  always_ff @(posedge data_clk) begin
    input_data <= dfi_rddata;
    input_dbi_n <= dfi_rddata_dbi_n;
    input_crc <= dfi_rdcrc;
  end

  // CRC CHECK
  mc_crc8 u_crc (
    .data  (input_data),
    .dbi_n (input_dbi_n),
    .crc   (received_crc)
  );

  always_ff @(posedge data_clk) begin
    checked_data <= input_data;
    checked_dbi_n <= input_dbi_n;
  end

  // DBI REMOVAL
  for (genvar byte_index = 0; byte_index < 32; byte_index++) begin : g_byte
    assign inversion[8*byte_index +: 8] = {8{cfg_dbi_enable & ~checked_dbi_n[byte_index]}};
  end

  always_ff @(posedge data_clk) begin
    rret_data <= checked_data ^ inversion;
  end

endmodule
