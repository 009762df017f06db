// Regional clock gate, refresh interval timer and settings copy of one channel.
module mc_gate_control (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,
  output logic         gated_clk,
  output logic         channel_enable,       // the partition takes the coming edge
  output logic         channel_ticked,       // the partition took the last edge
  input  logic         pending,
  input  logic         req_ready,
  input  logic         pwr_idle,
  input  logic         pwr_self_refresh,
  input  logic         pwr_refresh_done,
  output logic         pwr_refresh_due,
  input  logic         settings_request,     // clk_fab level
  input  logic [160:0] settings,             // clk_fab word, held while requested
  input  logic         settings_self_refresh,
  output logic         settings_ack,
  output logic         channel_ready,
  output logic         cfg_valid,
  output logic [5:0]   cfg_t_rcd,
  output logic [5:0]   cfg_t_rp,
  output logic [6:0]   cfg_t_ras,
  output logic [6:0]   cfg_t_rc,
  output logic [2:0]   cfg_t_ccdl,
  output logic [2:0]   cfg_t_ccds,
  output logic [3:0]   cfg_t_rrdl,
  output logic [3:0]   cfg_t_rrds,
  output logic [5:0]   cfg_t_faw,
  output logic [4:0]   cfg_t_wtrl,
  output logic [4:0]   cfg_t_wtrs,
  output logic [4:0]   cfg_t_rtw,
  output logic [5:0]   cfg_t_wr,
  output logic [3:0]   cfg_t_rtp,
  output logic [7:0]   cfg_t_rfc,
  output logic [4:0]   cfg_t_xp,
  output logic [7:0]   cfg_t_xs,
  output logic [4:0]   cfg_read_latency,
  output logic [4:0]   cfg_write_latency,
  output logic [4:0]   cfg_wrcrc_latency,
  output logic [5:0]   cfg_wm_high,
  output logic [5:0]   cfg_wm_low,
  output logic [7:0]   cfg_write_age,
  output logic [3:0]   cfg_turnaround_ratio,
  output logic [4:0]   cfg_hit_cap,
  output logic [2:0]   cfg_retry_limit,
  output logic         cfg_pd_enable,
  output logic [7:0]   cfg_pd_idle,
  output logic         cfg_self_refresh,
  output logic         cfg_dbi_enable
);

  // Register reset values in the order of the settings word
  localparam logic [160:0] SETTINGS_RESET = {
    1'd1, 1'd1, 1'd1, 8'd32,
    6'd10, 6'd10, 7'd23, 7'd33,
    3'd2, 3'd1, 4'd4, 4'd3, 6'd24, 4'd3,
    5'd14, 5'd12, 5'd8, 6'd16,
    8'd96, 5'd6, 8'd120,
    5'd12, 5'd8, 5'd10,
    6'd24, 6'd8, 8'd64, 4'd4,
    5'd16, 3'd3,
    11'd1520
  };

  // SETTINGS HANDSHAKE
  // The fabric side holds the word from its request until it sees the
  // acknowledge, so the word is captured as it stands.
  logic request_synced;
  logic load_q;      // enable of the copy's clock gate
  logic capture_q;
  logic start;
  logic settings_clk;

  mc_sync u_settings_request_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (settings_request),
    .q     (request_synced)
  );

  assign start = request_synced & ~settings_ack & ~capture_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      load_q <= 1'b1;
      capture_q <= 1'b0;
      settings_ack <= 1'b0;
      cfg_valid <= 1'b0;
    end else begin
      load_q <= start;
      capture_q <= start;
      if (capture_q) begin
        settings_ack <= 1'b1;
        cfg_valid <= 1'b1;
      end else if (!request_synced) begin
        settings_ack <= 1'b0;
      end
    end
  end

  // SETTINGS COPY
  // Clocked only when loaded. load_q is high through reset, so the copy takes
  // its reset value then.
  logic [160:0] settings_copy;
  logic         gate_enable;
  logic [10:0]  refresh_interval;

  mc_clock_gate u_settings_gate (
    .clk         (clk),
    .enable      (load_q),
    .test_enable (scan_en),
    .gated_clk   (settings_clk)
  );

  always_ff @(posedge settings_clk) begin
    if (capture_q) begin
      settings_copy <= settings;
      cfg_self_refresh <= settings_self_refresh;
    end else begin
      settings_copy <= SETTINGS_RESET;
      cfg_self_refresh <= 1'b0;
    end
  end

  assign {gate_enable, cfg_pd_enable, cfg_dbi_enable, cfg_pd_idle,
          cfg_t_rcd, cfg_t_rp, cfg_t_ras, cfg_t_rc,
          cfg_t_ccdl, cfg_t_ccds, cfg_t_rrdl, cfg_t_rrds, cfg_t_faw, cfg_t_rtp,
          cfg_t_wtrl, cfg_t_wtrs, cfg_t_rtw, cfg_t_wr,
          cfg_t_rfc, cfg_t_xp, cfg_t_xs,
          cfg_read_latency, cfg_write_latency, cfg_wrcrc_latency,
          cfg_wm_high, cfg_wm_low, cfg_write_age, cfg_turnaround_ratio,
          cfg_hit_cap, cfg_retry_limit,
          refresh_interval} = settings_copy;

  // CHANNEL READY
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      channel_ready <= 1'b0;
    end else if (cfg_valid && req_ready) begin
      channel_ready <= 1'b1;
    end
  end

  // REFRESH TIMER
  // Stopped in self-refresh. A refresh is due at once when self-refresh ends.
  logic [10:0] refresh_count;
  logic        self_refresh_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      refresh_count <= 11'd0;
      pwr_refresh_due <= 1'b0;
      self_refresh_q <= 1'b0;
    end else begin
      self_refresh_q <= pwr_self_refresh;
      if (pwr_refresh_done && channel_ticked) begin
        pwr_refresh_due <= 1'b0;
      end
      if (pwr_self_refresh) begin
        refresh_count <= 11'd0;
        pwr_refresh_due <= 1'b0;
      end else if (self_refresh_q) begin
        refresh_count <= 11'd0;
        pwr_refresh_due <= 1'b1;
      end else if (cfg_valid) begin
        if (refresh_count + 11'd1 >= refresh_interval) begin
          refresh_count <= 11'd0;
          pwr_refresh_due <= 1'b1;
        end else begin
          refresh_count <= refresh_count + 11'd1;
        end
      end
    end
  end

  // REGIONAL GATE
  // Open through a clk_mc reset and a few cycles after it, so the partition's
  // synchronous reset takes effect. The gate's own enable register sits
  // beside it in the south strip and drives it alone. channel_enable holds
  // the same value for the logic north of the partition.
  logic [2:0] reset_hold;
  logic       enable_next;
  logic       regional_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      reset_hold <= 3'd7;
    end else if (reset_hold != 3'd0) begin
      reset_hold <= reset_hold - 3'd1;
    end
  end

  assign enable_next = (reset_hold != 3'd0) | pending | pwr_refresh_due
                     | request_synced | settings_ack | load_q
                     | ~pwr_idle | ~gate_enable;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      regional_enable <= 1'b1;
      channel_enable <= 1'b1;
      channel_ticked <= 1'b1;
    end else begin
      regional_enable <= enable_next;
      channel_enable <= enable_next;
      channel_ticked <= channel_enable;
    end
  end

  mc_clock_gate u_regional_gate (
    .clk         (clk),
    .enable      (regional_enable),
    .test_enable (scan_en),
    .gated_clk   (gated_clk)
  );

endmodule
