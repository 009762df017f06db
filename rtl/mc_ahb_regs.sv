// AHB-Lite register slave holding the settings, status and interrupt registers.
module mc_ahb_regs (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         memory_up,               // clk_mc side out of reset, synchronized
  input  logic         ahb_hsel,
  input  logic [31:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [2:0]   ahb_hburst,
  input  logic [3:0]   ahb_hprot,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,
  output logic [31:0]  ahb_hrdata,
  output logic         fab_irq,
  output logic [160:0] settings_west,           // copy of the settings word for channels 0 to 3
  output logic [160:0] settings_east,           // copy for channels 4 to 7
  output logic [7:0]   settings_self_refresh,
  output logic [7:0]   settings_request,
  output logic [7:0]   settings_valid,          // synchronized cfg_valid
  input  logic [7:0]   settings_ack,            // clk_mc
  input  logic [7:0]   cfg_valid,               // clk_mc
  input  logic [7:0]   channel_ready,           // clk_mc
  input  logic [7:0]   pwr_idle,                // clk_mc
  input  logic [7:0]   pwr_self_refresh,        // clk_mc
  input  logic [15:0]  retry_error              // two per channel, one per kind
);

  localparam int CHANNELS = 8;

  localparam logic [7:0] ADDR_SELF_REFRESH = 8'h24;
  localparam logic [7:0] ADDR_COMMIT = 8'h28;
  localparam logic [7:0] ADDR_STATUS = 8'h2C;
  localparam logic [7:0] ADDR_IRQ_STATUS = 8'h30;
  localparam logic [7:0] ADDR_IRQ_ENABLE = 8'h34;
  localparam logic [7:0] ADDR_ERROR_COUNT = 8'h40;

  // Settings registers CTRL to REFRESH at 0x00 to 0x20, each a 32-bit image
  // with its unused bits at zero
  localparam int SETTINGS_REGISTERS = 9;
  localparam logic [SETTINGS_REGISTERS-1:0][31:0] SETTINGS_MASK = {
    32'h0000_07FF,   // REFRESH
    32'h0000_071F,   // RETRY
    32'h0FFF_3F3F,   // SCHED
    32'h001F_1F1F,   // LATENCY
    32'h00FF_1FFF,   // TIMING3
    32'h3F1F_1F1F,   // TIMING2
    32'h0F3F_FF77,   // TIMING1
    32'h7F7F_3F3F,   // TIMING0
    32'h0000_FF07    // CTRL
  };
  localparam logic [SETTINGS_REGISTERS-1:0][31:0] SETTINGS_RESET = {
    32'h0000_05F0,   // REFRESH 1520
    32'h0000_0310,   // RETRY retry_limit 3, hit_cap 16
    32'h0440_0818,   // SCHED turnaround 4, write_age 64, wm_low 8, wm_high 24
    32'h000A_080C,   // LATENCY wrcrc 10, write 8, read 12
    32'h0078_0660,   // TIMING3 t_xs 120, t_xp 6, t_rfc 96
    32'h1008_0C0E,   // TIMING2 t_wr 16, t_rtw 8, t_wtrs 12, t_wtrl 14
    32'h0318_3412,   // TIMING1 t_rtp 3, t_faw 24, t_rrds 3, t_rrdl 4, t_ccds 1, t_ccdl 2
    32'h2117_0A0A,   // TIMING0 t_rc 33, t_ras 23, t_rp 10, t_rcd 10
    32'h0000_2007    // CTRL pd_idle 32, dbi, pd and gate enabled
  };

  // ADDRESS PHASE
  logic       data_phase;
  logic       data_write;
  logic [7:0] data_addr;
  logic       address_phase;

  assign address_phase = ahb_hsel & ahb_htrans[1] & ahb_hready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      data_phase <= 1'b0;
      data_write <= 1'b0;
      data_addr <= 8'd0;
    end else begin
      data_phase <= address_phase;
      if (address_phase) begin
        data_write <= ahb_hwrite & (ahb_hsize == 3'd2);
        data_addr <= {ahb_haddr[7:2], 2'b00};
      end
    end
  end

  // Writes complete in the data phase. Reads are registered at the end of
  // their address phase from the next register values, so a read right after
  // a write to the same register returns the written value.
  logic write_strobe;

  assign write_strobe = data_phase & data_write;

  // SYNCHRONIZED STATUS
  logic [7:0] valid_synced;
  logic [7:0] ack_synced;
  logic [7:0] ready_synced;
  logic [7:0] idle_synced;
  logic [7:0] self_refresh_synced;

  mc_sync #(
    .WIDTH (40)
  ) u_status_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     ({settings_ack, cfg_valid, channel_ready, pwr_idle, pwr_self_refresh}),
    .q     ({ack_synced, valid_synced, ready_synced, idle_synced, self_refresh_synced})
  );

  // A short clk_mc reset can end in this domain before the cleared cfg_valid
  // has crossed, so the channel counts as holding settings only a few cycles
  // after memory_up has risen.
  logic [2:0] memory_settle;
  logic       memory_settled;

  always_ff @(posedge clk) begin
    if (!rst_n || !memory_up) begin
      memory_settle <= 3'd0;
    end else if (!memory_settled) begin
      memory_settle <= memory_settle + 3'd1;
    end
  end

  assign memory_settled = (memory_settle == 3'd5);
  assign settings_valid = valid_synced & {8{memory_settled}};

  // REGISTER FILE
  logic [SETTINGS_REGISTERS-1:0][31:0] settings_register;
  logic [SETTINGS_REGISTERS-1:0][31:0] settings_register_next;
  logic [7:0]                          self_refresh_register;
  logic [7:0]                          self_refresh_next;
  logic [7:0]                          irq_status;
  logic [7:0]                          irq_status_next;
  logic [7:0]                          irq_enable;
  logic [7:0]                          irq_enable_next;
  logic [15:0]                         error_count [CHANNELS];
  logic [15:0]                         error_count_next [CHANNELS];
  logic [7:0]                          commit_write;
  logic [15:0]                         retry_event;
  logic [7:0]                          retry_any;
  logic [15:0]                         retry_increment [CHANNELS];

  // The retry events come from every channel's column, so they are taken
  // into a register here before the counters add them. Each still counts
  // before its response can reach the fabric port.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_event <= 16'd0;
    end else begin
      retry_event <= retry_error;
    end
  end

  always_comb begin
    settings_register_next = settings_register;
    self_refresh_next = self_refresh_register;
    irq_enable_next = irq_enable;
    irq_status_next = irq_status;
    commit_write = 8'd0;

    if (write_strobe) begin
      for (int r = 0; r < SETTINGS_REGISTERS; r++) begin
        if (data_addr == 8'(4 * r)) begin
          settings_register_next[r] = ahb_hwdata & SETTINGS_MASK[r];
        end
      end
      if (data_addr == ADDR_SELF_REFRESH) begin
        self_refresh_next = ahb_hwdata[7:0];
      end
      if (data_addr == ADDR_COMMIT) begin
        commit_write = ahb_hwdata[7:0];
      end
      if (data_addr == ADDR_IRQ_STATUS) begin
        irq_status_next = irq_status_next & ~ahb_hwdata[7:0];
      end
      if (data_addr == ADDR_IRQ_ENABLE) begin
        irq_enable_next = ahb_hwdata[7:0];
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      retry_any[c] = |retry_event[2*c +: 2];
      retry_increment[c] = {15'd0, retry_event[2*c]} + {15'd0, retry_event[2*c+1]};
    end
    irq_status_next = irq_status_next | retry_any;

    for (int c = 0; c < CHANNELS; c++) begin
      error_count_next[c] = error_count[c];
      if (write_strobe && data_addr == ADDR_ERROR_COUNT + 8'(4 * c)) begin
        error_count_next[c] = retry_increment[c];
      end else if (error_count[c] + retry_increment[c] < error_count[c]) begin
        error_count_next[c] = 16'hFFFF;
      end else begin
        error_count_next[c] = error_count[c] + retry_increment[c];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settings_register <= SETTINGS_RESET;
      self_refresh_register <= 8'd0;
      irq_status <= 8'd0;
      irq_enable <= 8'd0;
      for (int c = 0; c < CHANNELS; c++) begin
        error_count[c] <= 16'd0;
      end
    end else begin
      settings_register <= settings_register_next;
      self_refresh_register <= self_refresh_next;
      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      for (int c = 0; c < CHANNELS; c++) begin
        error_count[c] <= error_count_next[c];
      end
    end
  end

  // COMMIT
  // A channel without settings, after power-up or its clk_mc reset, is
  // committed automatically. The word is taken when no transfer is running
  // and stays fixed until every channel in the round has acknowledged.
  logic [7:0] pending;
  logic [7:0] busy;
  logic [7:0] acked;
  logic [7:0] loaded;
  logic [7:0] pending_next;
  logic       start;

  // The synchronized status reads 0 for two cycles after a clk_fab reset, so
  // it is not trusted before settle_count has run out.
  logic [1:0] settle_count;
  logic       settled;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      settle_count <= 2'd0;
    end else if (!settled) begin
      settle_count <= settle_count + 2'd1;
    end
  end

  assign settled = (settle_count == 2'd3);
  assign pending_next = pending | commit_write | (~valid_synced & ~busy & {8{settled}});
  assign start = settled && (busy == 8'd0) && (pending != 8'd0);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      pending <= 8'd0;
      busy <= 8'd0;
      acked <= 8'd0;
      settings_request <= 8'd0;
      loaded <= 8'd0;
    end else begin
      pending <= start ? commit_write : pending_next;
      if (start) begin
        busy <= pending;
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (busy[c] && !settings_request[c] && !acked[c] && !ack_synced[c]) begin
          settings_request[c] <= 1'b1;
        end
        if (settings_request[c] && ack_synced[c]) begin
          settings_request[c] <= 1'b0;
          acked[c] <= 1'b1;
        end
        if (acked[c] && !ack_synced[c]) begin
          acked[c] <= 1'b0;
          busy[c] <= 1'b0;
        end
      end
      if (!memory_up) begin
        loaded <= 8'd0;
      end else begin
        loaded <= loaded | (settings_request & ack_synced);
      end
    end
  end

  // SETTINGS WORD
  // Held from the start of a round until every channel in it has
  // acknowledged.
  logic [160:0]                        settings;
  logic [SETTINGS_REGISTERS-1:0][31:0] word;

  assign word = settings_register;

  always_ff @(posedge clk) begin
    if (start) begin
      settings <= {word[0][0], word[0][1], word[0][2], word[0][15:8],
                   word[1][5:0], word[1][13:8], word[1][22:16], word[1][30:24],
                   word[2][2:0], word[2][6:4], word[2][11:8], word[2][15:12], word[2][21:16], word[2][27:24],
                   word[3][4:0], word[3][12:8], word[3][20:16], word[3][29:24],
                   word[4][7:0], word[4][12:8], word[4][23:16],
                   word[5][4:0], word[5][12:8], word[5][20:16],
                   word[6][5:0], word[6][13:8], word[6][23:16], word[6][27:24],
                   word[7][4:0], word[7][10:8],
                   word[8][10:0]};
      settings_self_refresh <= self_refresh_register;
    end
  end

  // The word reaches the columns through one copy for each half of the die,
  // which stands half-way out. A copy follows the word a cycle later, in the
  // cycle in which the requests rise, and a channel takes it only after its
  // request has passed the synchronizer, so the copies hold as the word does.
  always_ff @(posedge clk) begin
    settings_west <= settings;
    settings_east <= settings;
  end

  // READ DATA
  logic [31:0] read_value;

  always_comb begin
    read_value = 32'd0;
    for (int r = 0; r < SETTINGS_REGISTERS; r++) begin
      if ({ahb_haddr[7:2], 2'b00} == 8'(4 * r)) begin
        read_value = settings_register_next[r];
      end
    end
    case ({ahb_haddr[7:2], 2'b00})
      ADDR_SELF_REFRESH: read_value = {24'd0, self_refresh_next};
      ADDR_COMMIT: read_value = {16'd0, loaded, busy | pending_next};
      ADDR_STATUS: read_value = {8'd0, ready_synced, self_refresh_synced, idle_synced};
      ADDR_IRQ_STATUS: read_value = {24'd0, irq_status_next};
      ADDR_IRQ_ENABLE: read_value = {24'd0, irq_enable_next};
      default: begin
      end
    endcase
    for (int c = 0; c < CHANNELS; c++) begin
      if ({ahb_haddr[7:2], 2'b00} == ADDR_ERROR_COUNT + 8'(4 * c)) begin
        read_value = {16'd0, error_count_next[c]};
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ahb_hrdata <= 32'd0;
    end else if (address_phase && !ahb_hwrite) begin
      ahb_hrdata <= read_value;
    end
  end

  // RESPONSE
  logic ready_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
      fab_irq <= 1'b0;
    end else begin
      ready_q <= 1'b1;
      fab_irq <= |(irq_status & irq_enable);
    end
  end

  assign ahb_hreadyout = ready_q & rst_n;
  assign ahb_hresp = 1'b0;

endmodule
