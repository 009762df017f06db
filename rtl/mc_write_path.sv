// Write data path from the write buffer to the DFI write data outputs.
module mc_write_path (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  input  logic [4:0]   cfg_write_latency,
  input  logic         cfg_dbi_enable,
  input  logic         wr_issue,
  input  logic [5:0]   wr_issue_index,
  output logic         wbuf_rd_en,
  output logic [5:0]   wbuf_rd_index,
  input  logic [255:0] wbuf_rd_data,
  output logic         dfi_wrdata_en,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_dbi_n,
  output logic         wr_crc_valid,
  output logic [15:0]  wr_crc_sent,
  output logic         wr_busy
);

  // The strobe register, the macro read and the fetch, DBI and output
  // registers take five cycles. A latency below five cannot be met and
  // launches at once.
  localparam int PIPELINE_DEPTH = 5;
  localparam int MAXIMUM_LATENCY = 31;
  localparam int DELAY_STAGES = MAXIMUM_LATENCY - PIPELINE_DEPTH;

  logic [DELAY_STAGES-1:0] insert_select;
  logic                    direct_launch;
  logic [DELAY_STAGES-1:0] delay_valid;
  logic [5:0]              delay_index [DELAY_STAGES];
  logic                    launch_valid;
  logic [5:0]              launch_index;
  logic                    macro_valid;   // macro samples the strobe
  logic                    fetch_valid;
  logic                    encode_valid;
  logic                    data_enable;
  logic                    data_clk;
  logic [255:0]            fetch_data;
  logic [255:0]            dbi_wire_data;
  logic [31:0]             dbi_wire_dbi_n;
  logic [255:0]            encoded_data;
  logic [31:0]             encoded_dbi_n;
  logic [15:0]             encoded_crc;

  // INSERT POSITION
  // The issue enters the delay line at the stage from which it still has the
  // latency minus the pipeline depth to wait, so only the index is delayed.
  assign direct_launch = cfg_write_latency <= 5'(PIPELINE_DEPTH);

  for (genvar stage = 0; stage < DELAY_STAGES; stage++) begin : g_insert
    assign insert_select[stage] = cfg_write_latency == 5'(PIPELINE_DEPTH + 1 + stage);
  end

  // INDEX DELAY LINE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      delay_valid <= '0;
    end else begin
      for (int stage = 0; stage < DELAY_STAGES - 1; stage++) begin
        delay_valid[stage] <= insert_select[stage] ? wr_issue : delay_valid[stage + 1];
      end
      delay_valid[DELAY_STAGES-1] <= insert_select[DELAY_STAGES-1] & wr_issue;
    end
  end

  always_ff @(posedge clk) begin
    for (int stage = 0; stage < DELAY_STAGES - 1; stage++) begin
      delay_index[stage] <= insert_select[stage] ? wr_issue_index : delay_index[stage + 1];
    end
    delay_index[DELAY_STAGES-1] <= wr_issue_index;
  end

  assign launch_valid = direct_launch ? wr_issue : delay_valid[0];
  assign launch_index = direct_launch ? wr_issue_index : delay_index[0];

  // WRITE BUFFER STROBE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      wbuf_rd_en <= 1'b0;
      wbuf_rd_index <= '0;
    end else begin
      wbuf_rd_en <= launch_valid;
      if (launch_valid) begin
        wbuf_rd_index <= launch_index;
      end
    end
  end

  // STAGE VALIDS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      macro_valid <= 1'b0;
      fetch_valid <= 1'b0;
      encode_valid <= 1'b0;
      dfi_wrdata_en <= 1'b0;
    end else begin
      macro_valid <= wbuf_rd_en;
      fetch_valid <= macro_valid;
      encode_valid <= fetch_valid;
      dfi_wrdata_en <= encode_valid;
    end
  end

  assign wr_crc_valid = dfi_wrdata_en;
  assign wr_busy = wr_issue | (|delay_valid) | wbuf_rd_en | macro_valid | fetch_valid | encode_valid | dfi_wrdata_en;

  // DATA CLOCK GATE
  // Each valid opens the gate for the edge that loads the next data stage.
  assign data_enable = macro_valid | fetch_valid | encode_valid;

  mc_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (data_enable),
    .test_enable (scan_en),
    .gated_clk   (data_clk)
  );

  // FETCH REGISTER
  always_ff @(posedge data_clk) begin
    fetch_data <= wbuf_rd_data;
  end

  // DBI STAGE
  mc_dbi u_dbi (
    .enable    (cfg_dbi_enable),
    .data      (fetch_data),
    .wire_data (dbi_wire_data),
    .dbi_n     (dbi_wire_dbi_n)
  );

  always_ff @(posedge data_clk) begin
    encoded_data <= dbi_wire_data;
    encoded_dbi_n <= dbi_wire_dbi_n;
  end

  // CRC STAGE
  mc_crc8 u_crc (
    .data  (encoded_data),
    .dbi_n (encoded_dbi_n),
    .crc   (encoded_crc)
  );

  always_ff @(posedge data_clk) begin
    dfi_wrdata <= encoded_data;
    dfi_wrdata_dbi_n <= encoded_dbi_n;
    wr_crc_sent <= encoded_crc;
  end

endmodule
