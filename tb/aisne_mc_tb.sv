`timescale 1ns/1ps

module aisne_mc_tb;

  import mc_reference_model_pkg::*;

  localparam int CHANNELS = 8;
  localparam int ENTRIES = 64;
  localparam int TAGS = 256;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL = 8'h00;
  localparam logic [7:0] REG_TIMING0 = 8'h04;
  localparam logic [7:0] REG_TIMING1 = 8'h08;
  localparam logic [7:0] REG_TIMING2 = 8'h0C;
  localparam logic [7:0] REG_TIMING3 = 8'h10;
  localparam logic [7:0] REG_LATENCY = 8'h14;
  localparam logic [7:0] REG_SCHED = 8'h18;
  localparam logic [7:0] REG_RETRY = 8'h1C;
  localparam logic [7:0] REG_REFRESH = 8'h20;
  localparam logic [7:0] REG_SELF_REFRESH = 8'h24;
  localparam logic [7:0] REG_COMMIT = 8'h28;
  localparam logic [7:0] REG_STATUS = 8'h2C;
  localparam logic [7:0] REG_IRQ_STATUS = 8'h30;
  localparam logic [7:0] REG_IRQ_ENABLE = 8'h34;
  localparam logic [7:0] REG_ERROR_COUNT = 8'h40;

  // DFI COMMAND CODES
  localparam int DFI_ACT = 1;
  localparam int DFI_RD = 2;
  localparam int DFI_WR = 3;
  localparam int DFI_PRE = 4;
  localparam int DFI_PREA = 5;
  localparam int DFI_REF = 6;
  localparam int DFI_SRE = 7;

  // CLOCKS AND RESETS
  real    mc_period_ns = 1.25;
  logic   clk_mc = 1'b0;
  logic   clk_fab = 1'b0;
  logic   scan_clk = 1'b0;
  logic   scan_mode = 1'b0;
  logic   scan_en = 1'b0;
  logic   rst_mc_n = 1'b1;
  logic   rst_fab_n = 1'b1;
  longint mc_cycle = 0;
  longint fab_cycle = 0;

  // The phase offset is not a multiple of either half period, so no edges of
  // the two clocks ever coincide.
  initial begin
    void'($value$plusargs("period_ns=%f", mc_period_ns));
    #0.37;
    forever begin
      #(mc_period_ns / 2.0);
      clk_mc = ~clk_mc;
    end
  end

  always #0.5 clk_fab = ~clk_fab;

  always @(posedge clk_mc) mc_cycle <= mc_cycle + 1;
  always @(posedge clk_fab) fab_cycle <= fab_cycle + 1;

  // DESIGN PORTS
  logic [CHANNELS-1:0]       fab_req_valid;
  logic [CHANNELS-1:0]       fab_req_ready;
  logic [CHANNELS-1:0]       fab_req_write;
  logic [24*CHANNELS-1:0]    fab_req_addr;
  logic [8*CHANNELS-1:0]     fab_req_tag;
  logic [256*CHANNELS-1:0]   fab_req_wdata;
  logic [CHANNELS-1:0]       fab_rsp_valid;
  logic [CHANNELS-1:0]       fab_rsp_ready;
  logic [CHANNELS-1:0]       fab_rsp_write;
  logic [8*CHANNELS-1:0]     fab_rsp_tag;
  logic [CHANNELS-1:0]       fab_rsp_error;
  logic [256*CHANNELS-1:0]   fab_rsp_rdata;
  logic                      fab_irq;

  logic        ahb_hsel = 1'b0;
  logic [31:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'b0011;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic        ahb_hresp;
  logic [31:0] ahb_hrdata;

  assign ahb_hready = ahb_hreadyout !== 1'b0;

  logic [559:0] ring_in = '0;
  logic [559:0] ring_out;

  logic [35:0] scan_in = '0;
  logic [35:0] scan_out;

  logic [4*CHANNELS-1:0]     dfi_cmd;
  logic [4*CHANNELS-1:0]     dfi_bank;
  logic [14*CHANNELS-1:0]    dfi_row;
  logic [6*CHANNELS-1:0]     dfi_column;
  logic [CHANNELS-1:0]       dfi_cke_n;
  logic [CHANNELS-1:0]       dfi_wrdata_en;
  logic [256*CHANNELS-1:0]   dfi_wrdata;
  logic [32*CHANNELS-1:0]    dfi_wrdata_dbi_n;
  logic [CHANNELS-1:0]       dfi_rddata_valid;
  logic [256*CHANNELS-1:0]   dfi_rddata;
  logic [32*CHANNELS-1:0]    dfi_rddata_dbi_n;
  logic [16*CHANNELS-1:0]    dfi_rdcrc;
  logic [CHANNELS-1:0]       dfi_wrcrc_valid;
  logic [16*CHANNELS-1:0]    dfi_wrcrc;
  logic [CHANNELS-1:0]       dfi_init_complete;

  aisne_mc dut (
    .clk_mc            (clk_mc),
    .clk_fab           (clk_fab),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rst_mc_n          (rst_mc_n),
    .rst_fab_n         (rst_fab_n),
    .fab_req_valid     (fab_req_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_write     (fab_req_write),
    .fab_req_addr      (fab_req_addr),
    .fab_req_tag       (fab_req_tag),
    .fab_req_wdata     (fab_req_wdata),
    .fab_rsp_valid     (fab_rsp_valid),
    .fab_rsp_ready     (fab_rsp_ready),
    .fab_rsp_write     (fab_rsp_write),
    .fab_rsp_tag       (fab_rsp_tag),
    .fab_rsp_error     (fab_rsp_error),
    .fab_rsp_rdata     (fab_rsp_rdata),
    .fab_irq           (fab_irq),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_row           (dfi_row),
    .dfi_column        (dfi_column),
    .dfi_cke_n         (dfi_cke_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_dbi_n  (dfi_wrdata_dbi_n),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_dbi_n  (dfi_rddata_dbi_n),
    .dfi_rdcrc         (dfi_rdcrc),
    .dfi_wrcrc_valid   (dfi_wrcrc_valid),
    .dfi_wrcrc         (dfi_wrcrc),
    .dfi_init_complete (dfi_init_complete)
  );

  // DEVICE MODELS
  logic [32*CHANNELS-1:0] channel_ids;

  always_comb begin
    for (int c = 0; c < CHANNELS; c++) begin
      channel_ids[32*c +: 32] = c;
    end
  end

  // The device clock starts a few cycles into the power-up reset, so that the
  // models never sample design outputs that reset has not yet set.
  logic device_clock_enable = 1'b0;
  logic device_clk;

  assign device_clk = clk_mc & device_clock_enable;

  // The array is declared high to low so that u_device[c] takes slice c.
  gddr6_channel_model u_device [CHANNELS-1:0] (
    .clk               (device_clk),
    .channel_id        (channel_ids),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_row           (dfi_row),
    .dfi_column        (dfi_column),
    .dfi_cke_n         (dfi_cke_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_dbi_n  (dfi_wrdata_dbi_n),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_dbi_n  (dfi_rddata_dbi_n),
    .dfi_rdcrc         (dfi_rdcrc),
    .dfi_wrcrc_valid   (dfi_wrcrc_valid),
    .dfi_wrcrc         (dfi_wrcrc),
    .dfi_init_complete (dfi_init_complete)
  );

  // SETTINGS
  typedef struct {
    int t_rcd;
    int t_rp;
    int t_ras;
    int t_rc;
    int t_ccdl;
    int t_ccds;
    int t_rrdl;
    int t_rrds;
    int t_faw;
    int t_rtp;
    int t_wtrl;
    int t_wtrs;
    int t_rtw;
    int t_wr;
    int t_rfc;
    int t_xp;
    int t_xs;
    int read_latency;
    int write_latency;
    int wrcrc_latency;
    int wm_high;
    int wm_low;
    int write_age;
    int turnaround_ratio;
    int hit_cap;
    int retry_limit;
    int refresh_interval;
    int pd_idle;
    bit gate_enable;
    bit pd_enable;
    bit dbi_enable;
  } settings_t;

  function automatic settings_t default_settings();
    settings_t s;
    s.t_rcd = 10;
    s.t_rp = 10;
    s.t_ras = 23;
    s.t_rc = 33;
    s.t_ccdl = 2;
    s.t_ccds = 1;
    s.t_rrdl = 4;
    s.t_rrds = 3;
    s.t_faw = 24;
    s.t_rtp = 3;
    s.t_wtrl = 14;
    s.t_wtrs = 12;
    s.t_rtw = 8;
    s.t_wr = 16;
    s.t_rfc = 96;
    s.t_xp = 6;
    s.t_xs = 120;
    s.read_latency = 12;
    s.write_latency = 8;
    s.wrcrc_latency = 10;
    s.wm_high = 24;
    s.wm_low = 8;
    s.write_age = 64;
    s.turnaround_ratio = 4;
    s.hit_cap = 16;
    s.retry_limit = 3;
    s.refresh_interval = 1520;
    s.pd_idle = 32;
    s.gate_enable = 1'b1;
    s.pd_enable = 1'b1;
    s.dbi_enable = 1'b1;
    return s;
  endfunction

  function automatic logic [31:0] register_value(settings_t s, logic [7:0] address);
    logic [31:0] value;
    value = '0;
    case (address)
      REG_CTRL: begin
        value[0] = s.gate_enable;
        value[1] = s.pd_enable;
        value[2] = s.dbi_enable;
        value[15:8] = s.pd_idle[7:0];
      end
      REG_TIMING0: value = {1'b0, s.t_rc[6:0], 1'b0, s.t_ras[6:0], 2'b0, s.t_rp[5:0], 2'b0, s.t_rcd[5:0]};
      REG_TIMING1: value = {4'b0, s.t_rtp[3:0], 2'b0, s.t_faw[5:0], s.t_rrds[3:0], s.t_rrdl[3:0], 1'b0, s.t_ccds[2:0], 1'b0, s.t_ccdl[2:0]};
      REG_TIMING2: value = {2'b0, s.t_wr[5:0], 3'b0, s.t_rtw[4:0], 3'b0, s.t_wtrs[4:0], 3'b0, s.t_wtrl[4:0]};
      REG_TIMING3: value = {8'b0, s.t_xs[7:0], 3'b0, s.t_xp[4:0], s.t_rfc[7:0]};
      REG_LATENCY: value = {11'b0, s.wrcrc_latency[4:0], 3'b0, s.write_latency[4:0], 3'b0, s.read_latency[4:0]};
      REG_SCHED: value = {4'b0, s.turnaround_ratio[3:0], s.write_age[7:0], 2'b0, s.wm_low[5:0], 2'b0, s.wm_high[5:0]};
      REG_RETRY: value = {21'b0, s.retry_limit[2:0], 3'b0, s.hit_cap[4:0]};
      REG_REFRESH: value = {21'b0, s.refresh_interval[10:0]};
      default: value = '0;
    endcase
    return value;
  endfunction

  // Writable bits of each read-write register.
  function automatic logic [31:0] register_mask(logic [7:0] address);
    case (address)
      REG_CTRL: return 32'h0000_FF07;
      REG_TIMING0: return 32'h7F7F_3F3F;
      REG_TIMING1: return 32'h0F3F_FF77;
      REG_TIMING2: return 32'h3F1F_1F1F;
      REG_TIMING3: return 32'h00FF_1FFF;
      REG_LATENCY: return 32'h001F_1F1F;
      REG_SCHED: return 32'h0FFF_3F3F;
      REG_RETRY: return 32'h0000_071F;
      REG_REFRESH: return 32'h0000_07FF;
      REG_SELF_REFRESH: return 32'h0000_00FF;
      REG_IRQ_ENABLE: return 32'h0000_00FF;
      default: return 32'h0;
    endcase
  endfunction

  localparam logic [7:0] SETTINGS_REGISTERS [9] = '{REG_CTRL, REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3,
                                                    REG_LATENCY, REG_SCHED, REG_RETRY, REG_REFRESH};

  settings_t device_settings [CHANNELS];
  event      device_settings_update;

  // ERROR INJECTION AND DEVICE CONTROL
  int   inject_read [CHANNELS];
  int   inject_write [CHANNELS];
  bit   stuck_lane [CHANNELS];
  int   stray_spacing = 0;              // unsolicited write CRCs, about one in N cycles, 0 for none
  int   stray_reads_wanted [CHANNELS];  // unsolicited read returns still to hand to the device
  bit   controller_in_reset = 1'b0;
  int   write_error_percent = 0;        // random write CRC errors per 100 bursts, 0 for none
  int   read_error_percent = 0;         // random read CRC errors per 100 bursts, 0 for none
  int   stray_read_offset [CHANNELS];   // one read return this many cycles after the next ACT, -1 for none
  bit   stray_crc_at_write [CHANNELS];  // one write CRC in the cycle of the next WR
  event device_control_update;
  event replay_tracking_start;
  event replay_summary_request;
  int   replay_summaries_done = 0;

  // DEVICE MIRRORS
  int     device_violations [CHANNELS];
  longint device_rd_count [CHANNELS];
  longint device_wr_count [CHANNELS];
  longint device_act_count [CHANNELS];
  longint device_ref_count [CHANNELS];
  longint device_pd_cycles [CHANNELS];
  bit     device_in_self_refresh [CHANNELS];
  bit     device_in_power_down [CHANNELS];
  longint device_stray_crcs [CHANNELS];
  longint device_stray_reads [CHANNELS];
  int     device_stray_reads_left [CHANNELS];
  int     device_open_banks [CHANNELS];
  int     device_rd_errors_left [CHANNELS];
  int     device_wr_errors_left [CHANNELS];
  longint device_stray_read_act [CHANNELS];
  longint device_stray_read_cycle [CHANNELS];
  longint device_stray_read_rd [CHANNELS];
  longint device_stray_crcs_at_write [CHANNELS];
  longint device_sre_with_transfers [CHANNELS];
  longint replays_tracked [CHANNELS];
  longint replays_checked [CHANNELS];
  longint replays_late [CHANNELS];
  longint replays_early [CHANNELS];
  string  replay_report [CHANNELS];

  // FAILURE REPORTING
  int    failures = 0;
  string first_failure = "";
  bit    run_finished = 1'b0;
  string test_name = "";

  int fail_print_limit = 30;             // +fail_limit=N prints more failures

  initial begin
    void'($value$plusargs("fail_limit=%d", fail_print_limit));
  end

  function automatic void fail(string message);
    failures++;
    if (failures == 1) begin
      first_failure = message;
    end
    if (failures <= fail_print_limit) begin
      $display("FAIL %0.1f ns: %s", $realtime, message);
    end
  endfunction

  function automatic string kind_name(bit write);
    string name;
    name = "read";
    if (write) begin
      name = "write";
    end
    return name;
  endfunction

  function automatic void note(string message);
    $display("%0.1f ns: %s", $realtime, message);
  endfunction

  // SCOREBOARD STATE
  typedef struct {
    bit           write;
    logic [23:0]  address;
    logic [255:0] data;
    bit           expect_error;             // must end by the retry limit
  } request_t;

  typedef struct {
    bit          write;
    int          model_id;
    logic [23:0] address;
    longint      accept_cycle;
    longint      latency_limit;
    bit          error_allowed;
    bit          error_required;
    longint      accept_responses;          // responses of its channel before it was accepted
    longint      response_limit;            // responses of its channel until its own, 0 for none
  } outstanding_t;

  typedef struct {
    int           model_id;
    logic [23:0]  address;
    logic [255:0] data;
    int           tag;
  } deferred_t;

  mc_reference_model model [CHANNELS];
  request_t          request_queue [CHANNELS][$];
  outstanding_t      outstanding [CHANNELS][int];
  deferred_t         deferred [CHANNELS][$];
  bit                tag_busy [CHANNELS][TAGS];
  bit                tag_dead [CHANNELS][TAGS];
  int                next_tag [CHANNELS];
  bit                presenting [CHANNELS];
  int                outstanding_reads [CHANNELS];
  int                outstanding_writes [CHANNELS];
  longint            accepted_reads [CHANNELS];
  longint            accepted_writes [CHANNELS];
  longint            error_responses [CHANNELS];
  longint            last_response_cycle [CHANNELS];
  longint            max_latency [CHANNELS];
  longint            responses_taken [CHANNELS];
  longint            max_response_gap [CHANNELS];
  longint            last_accept_cycle [CHANNELS];
  longint            max_read_latency [CHANNELS];

  // Traffic shaping and expectations, per channel.
  int     valid_gap_percent [CHANNELS];
  int     ready_percent [CHANNELS];
  int     ready_period [CHANNELS];      // fab_rsp_ready in one cycle of N, 0 uses ready_percent
  bit     error_mode [CHANNELS];        // requests accepted now must end in error
  longint latency_limit = 0;            // clk_fab cycles from acceptance to response, 0 for none
  longint read_latency_limit = 0;       // the same for reads only, when set
  longint response_bound [CHANNELS];   // responses of the channel from acceptance to response, 0 for none

  // A request unanswered after 6,000 clk_fab cycles (more than three refresh
  // intervals) counts as starved, in every run.
  longint liveness_limit = 6000;             // +liveness_limit=N overrides, 0 for none, while debugging

  initial begin
    void'($value$plusargs("liveness_limit=%d", liveness_limit));
  end
  bit     mc_reset_window = 1'b0;       // requests accepted now may be lost to a clk_mc reset
  bit     late_window [CHANNELS];       // requests accepted now must wait for the self-refresh exit
  bit     late_addresses [CHANNELS][logic [23:0]];
  bit     checks_enabled = 1'b0;

  int mc_reset_edges = 0;               // clk_fab edges seen with rst_mc_n low
  int fab_reset_edges = 0;
  bit fab_reset_recent = 1'b0;

  always @(posedge clk_fab) begin
    mc_reset_edges <= rst_mc_n ? 0 : mc_reset_edges + 1;
    fab_reset_edges <= rst_fab_n ? 0 : fab_reset_edges + 1;
    fab_reset_recent <= !rst_fab_n;
  end

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      model[c] = new(c);
      device_settings[c] = default_settings();
      inject_read[c] = 0;
      inject_write[c] = 0;
      stuck_lane[c] = 1'b0;
      stray_reads_wanted[c] = 0;
      stray_read_offset[c] = -1;
      stray_crc_at_write[c] = 1'b0;
      next_tag[c] = 0;
      presenting[c] = 1'b0;
      outstanding_reads[c] = 0;
      outstanding_writes[c] = 0;
      accepted_reads[c] = 0;
      accepted_writes[c] = 0;
      error_responses[c] = 0;
      last_response_cycle[c] = 0;
      max_latency[c] = 0;
      responses_taken[c] = 0;
      max_response_gap[c] = 0;
      last_accept_cycle[c] = 0;
      max_read_latency[c] = 0;
      valid_gap_percent[c] = 0;
      ready_percent[c] = 100;
      ready_period[c] = 0;
      response_bound[c] = 0;
      error_mode[c] = 1'b0;
      for (int t = 0; t < TAGS; t++) begin
        tag_busy[c][t] = 1'b0;
        tag_dead[c][t] = 1'b0;
      end
    end
  end

  function automatic int allocate_tag(int c);
    for (int step = 0; step < TAGS; step++) begin
      int tag;
      tag = (next_tag[c] + step) % TAGS;
      if (!tag_busy[c][tag] && !tag_dead[c][tag]) begin
        tag_busy[c][tag] = 1'b1;
        next_tag[c] = (tag + 1) % TAGS;
        return tag;
      end
    end
    return -1;
  endfunction

  function automatic void accept_request(int c, request_t request, int tag);
    outstanding_t entry;
    if (mc_reset_edges >= 4 || fab_reset_edges >= 2) begin
      fail($sformatf("channel %0d accepted a request while in reset", c));
    end
    // A transfer at the first edge of a clk_fab reset is lost with the rest.
    if (!rst_fab_n) begin
      int unused;
      if (request.write) begin
        unused = model[c].accept_write(request.address, request.data);
        model[c].write_response(unused, 1'b1);
      end
      tag_dead[c][tag] = 1'b1;
      tag_busy[c][tag] = 1'b0;
      return;
    end
    entry.write = request.write;
    entry.address = request.address;
    entry.accept_cycle = fab_cycle;
    entry.latency_limit = (!request.write && read_latency_limit > 0) ? read_latency_limit : latency_limit;
    entry.error_allowed = error_mode[c] || mc_reset_window || request.expect_error;
    entry.error_required = error_mode[c] || request.expect_error;
    entry.accept_responses = responses_taken[c];
    entry.response_limit = response_bound[c];
    last_accept_cycle[c] = fab_cycle;
    if (late_window[c]) begin
      late_addresses[c][request.address] = 1'b1;
    end
    if (request.write) begin
      entry.model_id = model[c].accept_write(request.address, request.data);
      accepted_writes[c]++;
      outstanding_writes[c]++;
      if (outstanding_writes[c] > ENTRIES) begin
        fail($sformatf("channel %0d holds %0d unanswered writes, more than its %0d entries", c, outstanding_writes[c], ENTRIES));
      end
    end else begin
      entry.model_id = model[c].accept_read(request.address);
      accepted_reads[c]++;
      outstanding_reads[c]++;
      if (outstanding_reads[c] > ENTRIES) begin
        fail($sformatf("channel %0d holds %0d unanswered reads, more than its %0d entries", c, outstanding_reads[c], ENTRIES));
      end
    end
    outstanding[c][tag] = entry;
  endfunction

  // REQUEST DRIVERS AND RESPONSE COLLECTORS
  logic              request_valid [CHANNELS];
  request_t          request_current [CHANNELS];
  logic [7:0]        request_tag [CHANNELS];
  logic              response_ready [CHANNELS];
  event              memory_check_request;
  int                memory_checks_done = 0;
  longint            read_bursts_seen [CHANNELS];
  longint            cke_rise_cycle [CHANNELS];
  bit                no_command_check = 1'b0;

  // Trace of one channel for debugging (+trace=C, +trace_from_ns=T)
  int                trace_channel = -1;
  real               trace_from_ns = 0.0;

  initial begin
    void'($value$plusargs("trace=%d", trace_channel));
    void'($value$plusargs("trace_from_ns=%f", trace_from_ns));
  end

  for (genvar c = 0; c < CHANNELS; c++) begin : g_port
    logic         held_valid = 1'b0;
    logic         held_write;
    logic [7:0]   held_tag;
    logic         held_error;
    logic [255:0] held_rdata;
    logic         previous_cke_n = 1'b0;

    assign fab_req_valid[c] = request_valid[c];
    assign fab_req_write[c] = request_current[c].write;
    assign fab_req_addr[24*c +: 24] = request_current[c].address;
    assign fab_req_tag[8*c +: 8] = request_tag[c];
    assign fab_req_wdata[256*c +: 256] = request_current[c].write ? request_current[c].data : '0;
    assign fab_rsp_ready[c] = response_ready[c];

    initial begin
      request_valid[c] = 1'b0;
      request_current[c] = '{write: 1'b0, address: '0, data: '0, expect_error: 1'b0};
      request_tag[c] = '0;
      response_ready[c] = 1'b0;
      read_bursts_seen[c] = 0;
      cke_rise_cycle[c] = 0;
    end

    // Request driver. The valid request is held unchanged until accepted.
    always @(posedge clk_fab) begin
      if (trace_channel == c && $realtime >= trace_from_ns) begin
        if (request_valid[c] && fab_req_ready[c]) begin
          $display("trace %0.1f ns: accept %s %06h tag %0d", $realtime, request_current[c].write ? "WR" : "RD",
                   request_current[c].address, request_tag[c]);
        end
        if (fab_rsp_valid[c] && response_ready[c]) begin
          $display("trace %0.1f ns: respond %s tag %0d error %0d", $realtime, fab_rsp_write[c] ? "WR" : "RD",
                   fab_rsp_tag[8*c +: 8], fab_rsp_error[c]);
        end
      end
      if (request_valid[c] && fab_req_ready[c]) begin
        accept_request(c, request_current[c], int'(request_tag[c]));
        request_valid[c] <= 1'b0;
        presenting[c] = 1'b0;
      end
      if (!presenting[c] && request_queue[c].size() > 0 && $urandom_range(99) >= valid_gap_percent[c]) begin
        int tag;
        tag = allocate_tag(c);
        if (tag >= 0) begin
          request_current[c] <= request_queue[c].pop_front();
          request_tag[c] <= 8'(tag);
          request_valid[c] <= 1'b1;
          presenting[c] = 1'b1;
        end
      end
    end

    // Read data check
    function automatic void check_read(int tag, int model_id, logic [23:0] address, logic [255:0] data, bit deferred_check);
      logic [255:0] expected;
      expect_kind_e kind;
      kind = model[c].read_expectation(model_id, expected);
      if (kind == EXPECT_BACKGROUND) begin
        expected = u_device[c].background(mc_reference_model::bank_of(address), mc_reference_model::row_of(address),
                                          mc_reference_model::column_of(address));
      end
      case (kind)
        EXPECT_DATA, EXPECT_BACKGROUND: begin
          if (data !== expected) begin
            fail($sformatf("channel %0d read tag %0d address %06h returned %064h, expected %064h (%s)",
                           c, tag, address, data, expected, kind == EXPECT_DATA ? "last write" : "background"));
          end
          model[c].read_retire(model_id);
        end
        EXPECT_ANY: begin
          model[c].read_retire(model_id);
        end
        EXPECT_PENDING: begin
          if (deferred_check) begin
            fail($sformatf("channel %0d read tag %0d address %06h answered, but the write before it never did", c, tag, address));
          end else begin
            deferred[c].push_back('{model_id: model_id, address: address, data: data, tag: tag});
          end
        end
        default: ;
      endcase
    endfunction

    function automatic void recheck_deferred(bit final_check);
      deferred_t waiting [$];
      waiting = deferred[c];
      deferred[c].delete();
      foreach (waiting[index]) begin
        check_read(waiting[index].tag, waiting[index].model_id, waiting[index].address, waiting[index].data, final_check);
      end
    endfunction

    function automatic void take_response(int tag, bit write, bit error, logic [255:0] rdata);
      outstanding_t entry;
      longint latency;
      if (!outstanding[c].exists(tag)) begin
        if (tag_dead[c][tag]) begin
          fail($sformatf("channel %0d answered tag %0d, a request whose response the clk_fab reset must drop", c, tag));
        end else begin
          fail($sformatf("channel %0d answered tag %0d, which has no unanswered request", c, tag));
        end
        return;
      end
      entry = outstanding[c][tag];
      outstanding[c].delete(tag);
      tag_busy[c][tag] = 1'b0;
      last_response_cycle[c] = fab_cycle;
      responses_taken[c]++;
      if (responses_taken[c] - entry.accept_responses > max_response_gap[c]) begin
        max_response_gap[c] = responses_taken[c] - entry.accept_responses;
      end
      if (entry.response_limit > 0 && responses_taken[c] - entry.accept_responses > entry.response_limit) begin
        fail($sformatf("channel %0d tag %0d (%s %06h) answered as response %0d after its acceptance, bound %0d",
                       c, tag, kind_name(entry.write), entry.address, responses_taken[c] - entry.accept_responses,
                       entry.response_limit));
      end
      latency = fab_cycle - entry.accept_cycle;
      if (latency > max_latency[c]) begin
        max_latency[c] = latency;
      end
      if (!entry.write && latency > max_read_latency[c]) begin
        max_read_latency[c] = latency;
      end
      if (entry.latency_limit > 0 && latency > entry.latency_limit) begin
        fail($sformatf("channel %0d tag %0d (%s %06h) answered after %0d clk_fab cycles, limit %0d",
                       c, tag, kind_name(entry.write), entry.address, latency, entry.latency_limit));
      end
      if (entry.write) begin
        outstanding_writes[c]--;
      end else begin
        outstanding_reads[c]--;
      end
      if (write !== entry.write) begin
        fail($sformatf("channel %0d tag %0d answered as %s, accepted as %s", c, tag,
                       kind_name(write), kind_name(entry.write)));
      end
      if (error) begin
        error_responses[c]++;
        if (!entry.error_allowed) begin
          fail($sformatf("channel %0d tag %0d (%s %06h) answered with an error", c, tag, kind_name(entry.write), entry.address));
        end
      end else if (entry.error_required) begin
        fail($sformatf("channel %0d tag %0d (%s %06h) answered without the error that the stuck lane must cause",
                       c, tag, kind_name(entry.write), entry.address));
      end
      if (entry.write) begin
        model[c].write_response(entry.model_id, error);
        if (deferred[c].size() > 0) begin
          recheck_deferred(1'b0);
        end
      end else if (error) begin
        model[c].read_retire(entry.model_id);
      end else begin
        check_read(tag, entry.model_id, entry.address, rdata, 1'b0);
      end
    endfunction

    // Response collector and ready/valid stability
    always @(posedge clk_fab) begin
      if (checks_enabled) begin
        if (held_valid && !fab_reset_recent && rst_fab_n) begin
          if (fab_rsp_valid[c] !== 1'b1) begin
            fail($sformatf("channel %0d withdrew fab_rsp_valid before fab_rsp_ready", c));
          end else if (fab_rsp_write[c] !== held_write || fab_rsp_tag[8*c +: 8] !== held_tag
                       || fab_rsp_error[c] !== held_error || fab_rsp_rdata[256*c +: 256] !== held_rdata) begin
            fail($sformatf("channel %0d changed a response while it waited for fab_rsp_ready", c));
          end
        end
        if (fab_reset_edges >= 2 && fab_rsp_valid[c] === 1'b1) begin
          fail($sformatf("channel %0d offers a response while clk_fab is in reset", c));
        end
        if (fab_reset_edges >= 2 && fab_req_ready[c] === 1'b1) begin
          fail($sformatf("channel %0d fab_req_ready high while clk_fab is in reset", c));
        end
        if (mc_reset_edges >= 4 && fab_req_ready[c] === 1'b1) begin
          fail($sformatf("channel %0d fab_req_ready high while clk_mc is in reset", c));
        end
        if (fab_rsp_valid[c] === 1'b1 && response_ready[c] && rst_fab_n) begin
          take_response(int'(fab_rsp_tag[8*c +: 8]), fab_rsp_write[c], fab_rsp_error[c], fab_rsp_rdata[256*c +: 256]);
        end
        held_valid <= (fab_rsp_valid[c] === 1'b1) && !response_ready[c];
      end else begin
        held_valid <= 1'b0;
      end
      held_write <= fab_rsp_write[c];
      held_tag <= fab_rsp_tag[8*c +: 8];
      held_error <= fab_rsp_error[c];
      held_rdata <= fab_rsp_rdata[256*c +: 256];
      if (ready_period[c] > 0) begin
        response_ready[c] <= (fab_cycle % ready_period[c]) == 0;
      end else begin
        response_ready[c] <= $urandom_range(99) < ready_percent[c];
      end
      if (dfi_cke_n[c] === 1'b1 && previous_cke_n !== 1'b1) begin
        cke_rise_cycle[c] = fab_cycle;
      end
      previous_cke_n <= dfi_cke_n[c];
    end

    // DFI activity
    always @(posedge clk_mc) begin
      if (trace_channel == c && $realtime >= trace_from_ns) begin
        if (dfi_cmd[4*c +: 4] != 4'd0 || dfi_wrdata_en[c] || dfi_rddata_valid[c] || dfi_wrcrc_valid[c]) begin
          $display("trace %0.1f ns: dfi cmd %0d bank %0d row %0d column %0d cke_n %0d wrdata_en %0d rddata_valid %0d wrcrc_valid %0d",
                   $realtime, dfi_cmd[4*c +: 4], dfi_bank[4*c +: 4], dfi_row[14*c +: 14], dfi_column[6*c +: 6],
                   dfi_cke_n[c], dfi_wrdata_en[c], dfi_rddata_valid[c], dfi_wrcrc_valid[c]);
        end
      end
      if (dfi_rddata_valid[c] === 1'b1) begin
        read_bursts_seen[c]++;
      end
      if (dfi_cmd[4*c +: 4] !== 4'd0 && checks_enabled && no_command_check) begin
        fail($sformatf("channel %0d issued DFI command %0d in self-refresh", c, dfi_cmd[4*c +: 4]));
      end
    end

    // Device settings and error injection
    always @(device_settings_update) begin
      u_device[c].t_rcd = device_settings[c].t_rcd;
      u_device[c].t_rp = device_settings[c].t_rp;
      u_device[c].t_ras = device_settings[c].t_ras;
      u_device[c].t_rc = device_settings[c].t_rc;
      u_device[c].t_ccdl = device_settings[c].t_ccdl;
      u_device[c].t_ccds = device_settings[c].t_ccds;
      u_device[c].t_rrdl = device_settings[c].t_rrdl;
      u_device[c].t_rrds = device_settings[c].t_rrds;
      u_device[c].t_faw = device_settings[c].t_faw;
      u_device[c].t_rtp = device_settings[c].t_rtp;
      u_device[c].t_wtrl = device_settings[c].t_wtrl;
      u_device[c].t_wtrs = device_settings[c].t_wtrs;
      u_device[c].t_rtw = device_settings[c].t_rtw;
      u_device[c].t_wr = device_settings[c].t_wr;
      u_device[c].t_rfc = device_settings[c].t_rfc;
      u_device[c].t_xp = device_settings[c].t_xp;
      u_device[c].t_xs = device_settings[c].t_xs;
      u_device[c].read_latency = device_settings[c].read_latency;
      u_device[c].write_latency = device_settings[c].write_latency;
      u_device[c].wrcrc_latency = device_settings[c].wrcrc_latency;
      u_device[c].refresh_interval = device_settings[c].refresh_interval;
      u_device[c].dbi_enable = device_settings[c].dbi_enable;
    end

    always @(device_control_update) begin
      u_device[c].rd_crc_error_count = u_device[c].rd_crc_error_count + inject_read[c];
      u_device[c].wr_crc_error_count = u_device[c].wr_crc_error_count + inject_write[c];
      inject_read[c] = 0;
      inject_write[c] = 0;
      u_device[c].stuck_lane_error = stuck_lane[c];
      u_device[c].stray_spacing = stray_spacing;
      u_device[c].stray_reads = u_device[c].stray_reads + stray_reads_wanted[c];
      stray_reads_wanted[c] = 0;
      if (stray_read_offset[c] >= 0) begin
        u_device[c].stray_read_offset = stray_read_offset[c];
        stray_read_offset[c] = -1;
      end
      if (stray_crc_at_write[c]) begin
        u_device[c].stray_crc_at_write = 1'b1;
        stray_crc_at_write[c] = 1'b0;
      end
      u_device[c].wr_crc_error_percent = write_error_percent;
      u_device[c].rd_crc_error_percent = read_error_percent;
      u_device[c].controller_reset = controller_in_reset;
    end

    always @(replay_tracking_start) begin
      u_device[c].track_replays(1'b1);
    end

    always @(replay_summary_request) begin
      replays_tracked[c] = u_device[c].replays_tracked;
      replays_checked[c] = u_device[c].replays_checked;
      replays_late[c] = u_device[c].replays_late;
      replays_early[c] = u_device[c].replays_early;
      replay_report[c] = u_device[c].replay_report;
      u_device[c].track_replays(1'b0);
      replay_summaries_done++;
    end

    assign device_violations[c] = u_device[c].violations;
    assign device_rd_count[c] = u_device[c].rd_count;
    assign device_wr_count[c] = u_device[c].wr_count;
    assign device_act_count[c] = u_device[c].act_count;
    assign device_ref_count[c] = u_device[c].ref_count;
    assign device_pd_cycles[c] = u_device[c].pd_cycles;
    assign device_in_self_refresh[c] = u_device[c].in_self_refresh;
    assign device_in_power_down[c] = u_device[c].in_power_down;
    assign device_stray_crcs[c] = u_device[c].stray_crcs;
    assign device_stray_reads[c] = u_device[c].stray_read_returns;
    assign device_stray_reads_left[c] = u_device[c].stray_reads;
    assign device_open_banks[c] = u_device[c].open_banks;
    assign device_rd_errors_left[c] = u_device[c].rd_crc_error_count;
    assign device_wr_errors_left[c] = u_device[c].wr_crc_error_count;
    assign device_stray_read_act[c] = u_device[c].stray_read_act;
    assign device_stray_read_cycle[c] = u_device[c].stray_read_cycle;
    assign device_stray_read_rd[c] = u_device[c].stray_read_rd;
    assign device_stray_crcs_at_write[c] = u_device[c].stray_crcs_at_write;
    assign device_sre_with_transfers[c] = u_device[c].sre_with_transfers;

    // End of run: the device holds the last good write of every address.
    always @(memory_check_request) begin
      logic [255:0] contents [logic [23:0]];
      logic [255:0] stored;
      int           mismatches;
      mismatches = 0;
      recheck_deferred(1'b1);
      model[c].settled_contents(contents);
      foreach (contents[address]) begin
        stored = u_device[c].peek(mc_reference_model::bank_of(address), mc_reference_model::row_of(address),
                                  mc_reference_model::column_of(address));
        if (stored !== contents[address]) begin
          mismatches++;
          if (mismatches <= 3) begin
            fail($sformatf("channel %0d device holds %064h at %06h, last good write was %064h", c, stored, address, contents[address]));
          end
        end
      end
      memory_checks_done++;
    end
  end

  // DEVICE VIOLATIONS
  int violations_reported [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      violations_reported[c] = 0;
    end
  end

  always @(posedge clk_mc) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_violations[c] != violations_reported[c]) begin
        fail($sformatf("device model of channel %0d reported a violation (%0d in all)", c, device_violations[c]));
        violations_reported[c] = device_violations[c];
      end
    end
  end

  // SELF-REFRESH EXIT
  // Cycle of each channel's latest self-refresh exit (dfi_cke_n falling, as
  // the device model sees it) and of its first REF after that, -1 until seen.
  longint sr_exit_cycle [CHANNELS];
  longint sr_exit_ref_cycle [CHANNELS];
  bit     sr_previous [CHANNELS];
  longint ref_previous [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      sr_exit_cycle[c] = -1;
      sr_exit_ref_cycle[c] = -1;
      sr_previous[c] = 1'b0;
      ref_previous[c] = 0;
    end
  end

  always @(posedge clk_mc) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (sr_previous[c] && !device_in_self_refresh[c]) begin
        sr_exit_cycle[c] = mc_cycle;
        sr_exit_ref_cycle[c] = -1;
      end
      if (device_ref_count[c] != ref_previous[c] && sr_exit_cycle[c] >= 0 && sr_exit_ref_cycle[c] < 0) begin
        sr_exit_ref_cycle[c] = mc_cycle;
      end
      sr_previous[c] = device_in_self_refresh[c];
      ref_previous[c] = device_ref_count[c];
    end
  end

  // SELF-REFRESH ORDER
  // After a self-refresh exit the channel refreshes before new traffic, so
  // only PREA may come ahead of the REF. A request accepted after the commit
  // of a self-refresh request has loaded (late_window set by the test) waits
  // in the top until that REF. SRE comes only with every read return and
  // write CRC in.
  bit     sr_entered [CHANNELS];
  bit     sr_awaiting_ref [CHANNELS];
  int     open_rows [CHANNELS][16];
  logic   cke_n_seen [CHANNELS];
  longint sre_early_reported [CHANNELS];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      sr_entered[c] = 1'b0;
      sr_awaiting_ref[c] = 1'b0;
      late_window[c] = 1'b0;
      cke_n_seen[c] = 1'b0;
      sre_early_reported[c] = 0;
      for (int b = 0; b < 16; b++) begin
        open_rows[c][b] = -1;
      end
    end
  end

  always @(negedge clk_mc) begin
    for (int c = 0; c < CHANNELS; c++) begin
      logic [3:0]  command;
      logic [3:0]  bank;
      logic [23:0] address;
      command = dfi_cmd[4*c +: 4];
      bank = dfi_bank[4*c +: 4];
      // Until the checks start, a channel may still show its start state on
      // DFI (the first clk_mc edges of the power-up reset), so nothing seen
      // then counts as a self-refresh entry or exit.
      if (!checks_enabled) begin
        sr_entered[c] = 1'b0;
        sr_awaiting_ref[c] = 1'b0;
      end else if (!$isunknown({command, dfi_cke_n[c]})) begin
        if (cke_n_seen[c] === 1'b1 && dfi_cke_n[c] === 1'b0 && sr_entered[c]) begin
          sr_entered[c] = 1'b0;
          sr_awaiting_ref[c] = 1'b1;
        end
        case (command)
          4'(DFI_SRE): begin
            sr_entered[c] = 1'b1;
          end
          4'(DFI_REF): begin
            if (sr_awaiting_ref[c]) begin
              late_window[c] = 1'b0;
            end
            sr_awaiting_ref[c] = 1'b0;
          end
          4'(DFI_ACT), 4'(DFI_RD), 4'(DFI_WR), 4'(DFI_PRE): begin
            if (sr_awaiting_ref[c] && checks_enabled) begin
              fail($sformatf("channel %0d sent DFI command %0d to bank %0d after its self-refresh exit, before the REF",
                             c, command, bank));
            end
          end
          default: ;
        endcase
        if (command == 4'(DFI_ACT)) begin
          open_rows[c][bank] = int'(dfi_row[14*c +: 14]);
        end
        if ((command == 4'(DFI_RD) || command == 4'(DFI_WR)) && late_window[c] && open_rows[c][bank] >= 0) begin
          address = {open_rows[c][bank][13:0], bank[3:2], dfi_column[6*c +: 6], bank[1:0]};
          if (late_addresses[c].exists(address)) begin
            fail($sformatf("channel %0d sent DFI command %0d for %06h, accepted after its self-refresh request had loaded, before the exit's REF",
                           c, command, address));
          end
        end
      end
      cke_n_seen[c] = dfi_cke_n[c];
    end
  end

  always @(posedge clk_mc) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_sre_with_transfers[c] != sre_early_reported[c]) begin
        fail($sformatf("channel %0d sent SRE with a read return or write CRC still to come", c));
        sre_early_reported[c] = device_sre_with_transfers[c];
      end
    end
  end

  // Cycle of the latest rise of fab_irq, sampled as the bench sees it: the
  // register behind it loaded one edge earlier.
  longint irq_rise_cycle = -1;
  logic   irq_previous = 1'b0;

  always @(posedge clk_fab) begin
    if (fab_irq === 1'b1 && irq_previous !== 1'b1) begin
      irq_rise_cycle = fab_cycle;
    end
    irq_previous = fab_irq;
  end

  // AHB CHECKS
  int fab_since_reset = 0;

  always @(posedge clk_fab) begin
    fab_since_reset <= rst_fab_n ? fab_since_reset + 1 : 0;
  end

  // Wait states are tolerated only in the first cycles after a clk_fab reset.
  always @(posedge clk_fab) begin
    if (checks_enabled && rst_fab_n && fab_since_reset > 4) begin
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("AHB hreadyout %b hresp %b, expected a zero-wait OKAY slave", ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // BACKGROUND THREADS
  bit injection_active = 1'b0;
  int background_threads = 0;
  int injected_reads [CHANNELS];
  int injected_writes [CHANNELS];

  // CRC ERROR INJECTION
  // Each channel injects one error (or two in a row) at a time, and waits at
  // least injection_spacing cycles after it is consumed before the next, so
  // the replay has gone out before another error can hit the same command.
  int injection_spacing = 300;
  bit injection_doubles = 1'b0;

  for (genvar c = 0; c < CHANNELS; c++) begin : g_injector
    initial begin
      int shot;
      int count;
      shot = 0;
      injected_reads[c] = 0;
      injected_writes[c] = 0;
      forever begin
        while (!injection_active) begin
          @(posedge clk_mc);
        end
        repeat (injection_spacing + $urandom_range(injection_spacing)) @(posedge clk_mc);
        if (injection_active) begin
          count = (injection_doubles && shot % 4 == 3) ? 2 : 1;
          if ((shot + c) % 2 == 0) begin
            injected_reads[c] += count;
            inject_errors(c, count, 0);
          end else begin
            injected_writes[c] += count;
            inject_errors(c, 0, count);
          end
          while (device_rd_errors_left[c] != 0 || device_wr_errors_left[c] != 0) begin
            @(posedge clk_mc);
          end
          shot++;
        end
      end
    end
  end

  // Stops injection and takes back errors that no burst consumed.
  task automatic stop_injection();
    injection_active = 1'b0;
    wait_mc(2);
    for (int c = 0; c < CHANNELS; c++) begin
      injected_reads[c] -= device_rd_errors_left[c];
      injected_writes[c] -= device_wr_errors_left[c];
      if (device_rd_errors_left[c] != 0 || device_wr_errors_left[c] != 0) begin
        inject_errors(c, -device_rd_errors_left[c], -device_wr_errors_left[c]);
      end
    end
  endtask

  // WAITS
  task automatic wait_fab(int cycles);
    repeat (cycles) @(posedge clk_fab);
  endtask

  task automatic wait_mc(int cycles);
    repeat (cycles) @(posedge clk_mc);
  endtask

  // AHB MASTER
  // Bench tasks drive 100 ps after the clk_fab edge and sample at the edge,
  // because the simulator runs a non-blocking assignment in a task as a
  // blocking one and would race the design's flops. A transfer is an address
  // phase, a data phase and one idle cycle.
  localparam realtime DRIVE_SKEW = 0.1;

  task automatic ahb_drive(bit select, logic [7:0] address, logic [1:0] trans, bit write, logic [2:0] size);
    ahb_hsel = select;
    ahb_haddr = {24'd0, address};
    ahb_htrans = trans;
    ahb_hwrite = write;
    ahb_hsize = size;
  endtask

  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [2:0]  size;
    bit          start_now;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  int           ahb_issued = 0;
  int           ahb_done = 0;
  logic [31:0]  ahb_result = '0;

  // Tests hand transfers to this one process, which keeps the simulator from
  // copying the bus sequence into every call site.
  initial begin : ahb_master
    forever begin
      ahb_request_t op;
      wait (ahb_issued > ahb_done);
      op = ahb_requests.pop_front();
      if (!op.start_now) begin
        @(posedge clk_fab);
        #DRIVE_SKEW;
      end
      ahb_drive(1'b1, op.address, 2'b10, op.write, op.size);
      do begin
        @(posedge clk_fab);
      end while (!ahb_hready);
      #DRIVE_SKEW;
      ahb_drive(1'b0, op.address, 2'b00, 1'b0, 3'd2);
      ahb_hwdata = op.write ? op.data : 32'h0;
      do begin
        @(posedge clk_fab);
      end while (!ahb_hready);
      ahb_result = ahb_hrdata;
      ahb_done++;
    end
  end

  task automatic ahb_transfer(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                              output logic [31:0] read_data, input logic [2:0] size = 3'd2, input bit start_now = 1'b0);
    int ticket;
    ahb_requests.push_back('{write: write, address: address, data: write_data, size: size, start_now: start_now});
    ahb_issued++;
    ticket = ahb_issued;
    while (ahb_done < ticket) begin
      @(ahb_done);
    end
    read_data = ahb_result;
  endtask

  task automatic ahb_write(logic [7:0] address, logic [31:0] data, logic [2:0] size = 3'd2);
    logic [31:0] unused;
    ahb_transfer(1'b1, address, data, unused, size);
  endtask

  task automatic ahb_read(input logic [7:0] address, output logic [31:0] data);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic ahb_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask, string what);
    logic [31:0] data;
    ahb_read(address, data);
    if ((data & mask) !== (expected & mask)) begin
      fail($sformatf("%s: register %02h reads %08h, expected %08h under mask %08h", what, address, data, expected, mask));
    end
  endtask

  // REGISTER POLLING
  // Polls a register until the field at low_bit, under mask, equals expected.
  typedef struct {
    logic [7:0] address;
    int         low_bit;
    logic [7:0] mask;
    logic [7:0] expected;
    int         limit;
    string      what;
  } poll_request_t;

  poll_request_t poll_request;
  int            poll_issued = 0;
  int            poll_done = 0;

  initial begin : register_poller
    forever begin
      logic [31:0] data;
      int          polls;
      wait (poll_issued > poll_done);
      polls = 0;
      do begin
        ahb_read(poll_request.address, data);
        polls++;
        if (polls > poll_request.limit) begin
          fail($sformatf("register %02h reads %08h: %s of channels %02h not reached", poll_request.address, data,
                         poll_request.what, poll_request.mask));
          break;
        end
      end while ((data[poll_request.low_bit +: 8] & poll_request.mask) != poll_request.expected);
      poll_done++;
    end
  end

  task automatic poll_register(logic [7:0] address, int low_bit, logic [7:0] mask, logic [7:0] expected, int limit, string what);
    poll_request = '{address: address, low_bit: low_bit, mask: mask, expected: expected, limit: limit, what: what};
    poll_issued++;
    wait (poll_done == poll_issued);
  endtask

  task automatic wait_commit(logic [7:0] mask, int limit = 4000);
    poll_register(REG_COMMIT, 0, mask, 8'h00, limit, "COMMIT busy clear");
  endtask

  task automatic wait_status(int low_bit, logic [7:0] mask, logic [7:0] expected, int limit, string what);
    poll_register(REG_STATUS, low_bit, mask, expected, limit, what);
  endtask

  // SETTINGS PROGRAMMING
  // The device models check with the smaller of the old and new timings while
  // the update crosses, then with the new ones. Latencies change at once,
  // which is only safe with no read or write in flight.
  function automatic settings_t lenient(settings_t a, settings_t b);
    settings_t s;
    s = b;
    s.t_rcd = a.t_rcd < b.t_rcd ? a.t_rcd : b.t_rcd;
    s.t_rp = a.t_rp < b.t_rp ? a.t_rp : b.t_rp;
    s.t_ras = a.t_ras < b.t_ras ? a.t_ras : b.t_ras;
    s.t_rc = a.t_rc < b.t_rc ? a.t_rc : b.t_rc;
    s.t_ccdl = a.t_ccdl < b.t_ccdl ? a.t_ccdl : b.t_ccdl;
    s.t_ccds = a.t_ccds < b.t_ccds ? a.t_ccds : b.t_ccds;
    s.t_rrdl = a.t_rrdl < b.t_rrdl ? a.t_rrdl : b.t_rrdl;
    s.t_rrds = a.t_rrds < b.t_rrds ? a.t_rrds : b.t_rrds;
    s.t_faw = a.t_faw < b.t_faw ? a.t_faw : b.t_faw;
    s.t_rtp = a.t_rtp < b.t_rtp ? a.t_rtp : b.t_rtp;
    s.t_wtrl = a.t_wtrl < b.t_wtrl ? a.t_wtrl : b.t_wtrl;
    s.t_wtrs = a.t_wtrs < b.t_wtrs ? a.t_wtrs : b.t_wtrs;
    s.t_rtw = a.t_rtw < b.t_rtw ? a.t_rtw : b.t_rtw;
    s.t_wr = a.t_wr < b.t_wr ? a.t_wr : b.t_wr;
    s.t_rfc = a.t_rfc < b.t_rfc ? a.t_rfc : b.t_rfc;
    s.t_xp = a.t_xp < b.t_xp ? a.t_xp : b.t_xp;
    s.t_xs = a.t_xs < b.t_xs ? a.t_xs : b.t_xs;
    s.refresh_interval = a.refresh_interval > b.refresh_interval ? a.refresh_interval : b.refresh_interval;
    return s;
  endfunction

  task automatic set_device_settings(settings_t s, logic [7:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        device_settings[c] = s;
      end
    end
    -> device_settings_update;
    #0;
  endtask

  settings_t settings_request;
  logic [7:0] settings_mask;
  int         settings_issued = 0;
  int         settings_done = 0;

  // Banks of each channel with an ACT and no RD or WR since, as the device
  // models see the commands. The interface commits DRAM timings only while a
  // channel holds no request, and then no such bank exists. The proof of the
  // column timer's reload takes that as given for tRCD, so the bench checks
  // it at every change of tRCD.
  bit row_awaits_column [CHANNELS][16];

  always @(negedge clk_mc) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (rst_mc_n !== 1'b1) begin
        for (int b = 0; b < 16; b++) begin
          row_awaits_column[c][b] = 1'b0;
        end
      end else if (dfi_cmd[4*c +: 4] == 4'(DFI_ACT)) begin
        row_awaits_column[c][dfi_bank[4*c +: 4]] = 1'b1;
      end else if (dfi_cmd[4*c +: 4] == 4'(DFI_RD) || dfi_cmd[4*c +: 4] == 4'(DFI_WR)) begin
        row_awaits_column[c][dfi_bank[4*c +: 4]] = 1'b0;
      end
    end
  end

  function automatic void expect_rows_served(logic [7:0] mask, string what);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int b = 0; b < 16; b++) begin
        if (mask[c] && row_awaits_column[c][b]) begin
          fail($sformatf("bench: tRCD of channel %0d changed at %s while bank %0d waits for its first column command", c, what, b));
        end
      end
    end
  endfunction

  initial begin : settings_programmer
    forever begin
      settings_t  s;
      logic [7:0] mask;
      logic [7:0] rcd_change;
      longint     act_before [CHANNELS];
      wait (settings_issued > settings_done);
      s = settings_request;
      mask = settings_mask;
      rcd_change = 8'h00;
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c]) begin
          rcd_change[c] = device_settings[c].t_rcd != s.t_rcd;
          device_settings[c] = lenient(device_settings[c], s);
        end
      end
      -> device_settings_update;
      foreach (SETTINGS_REGISTERS[index]) begin
        ahb_write(SETTINGS_REGISTERS[index], register_value(s, SETTINGS_REGISTERS[index]));
      end
      expect_rows_served(rcd_change, "its COMMIT");
      for (int c = 0; c < CHANNELS; c++) begin
        act_before[c] = device_act_count[c];
      end
      ahb_write(REG_COMMIT, {24'd0, mask});
      wait_commit(mask);
      for (int c = 0; c < CHANNELS; c++) begin
        if (rcd_change[c] && device_act_count[c] != act_before[c]) begin
          fail($sformatf("bench: channel %0d sent an ACT while a new tRCD was committed", c));
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (mask[c]) begin
          device_settings[c].read_latency = s.read_latency;
          device_settings[c].write_latency = s.write_latency;
          device_settings[c].wrcrc_latency = s.wrcrc_latency;
          device_settings[c].dbi_enable = s.dbi_enable;
        end
      end
      -> device_settings_update;
      wait_mc(300);
      set_device_settings(s, mask);
      settings_done++;
    end
  end

  task automatic program_settings(settings_t s, logic [7:0] mask = 8'hFF);
    settings_request = s;
    settings_mask = mask;
    settings_issued++;
    wait (settings_done == settings_issued);
  endtask

  task automatic inject_errors(int c, int reads, int writes);
    inject_read[c] = reads;
    inject_write[c] = writes;
    -> device_control_update;
    #0;
  endtask

  task automatic set_stuck_lane(int c, bit value);
    stuck_lane[c] = value;
    -> device_control_update;
    #0;
  endtask

  task automatic set_stray_crcs(int spacing);
    stray_spacing = spacing;
    -> device_control_update;
    #0;
  endtask

  task automatic send_stray_reads(logic [7:0] mask);
    for (int c = 0; c < CHANNELS; c++) begin
      stray_reads_wanted[c] = int'(mask[c]);
    end
    -> device_control_update;
    #0;
  endtask

  function automatic void expect_strays(string what);
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_stray_crcs[c] == 0) begin
        fail($sformatf("bench: channel %0d saw no unsolicited write CRC during %s", c, what));
      end
    end
  endfunction

  // TRAFFIC
  function automatic logic [255:0] random_data();
    logic [255:0] data;
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = $urandom();
    end
    return data;
  endfunction

  function automatic logic [23:0] make_address(int row, int bank, int column, int group);
    return {row[13:0], bank[1:0], column[5:0], group[1:0]};
  endfunction

  function automatic void push_request(int c, bit write, logic [23:0] address);
    request_t request;
    request.write = write;
    request.address = address;
    request.data = write ? random_data() : '0;
    request.expect_error = 1'b0;
    request_queue[c].push_back(request);
  endfunction

  function automatic void push_failing_write(int c, logic [23:0] address);
    request_t request;
    request.write = 1'b1;
    request.address = address;
    request.data = random_data();
    request.expect_error = 1'b1;
    request_queue[c].push_back(request);
  endfunction

  // Addresses from a few hot locations in two rows of one bank (same-address
  // and row conflicts) and a small random space.
  function automatic logic [23:0] random_address(int c, int hot_percent);
    if ($urandom_range(99) < hot_percent) begin
      int pick;
      pick = $urandom_range(7);
      return make_address(pick[0] + 2 * c, 1, pick / 2, c % 4);
    end
    return make_address($urandom_range(7), $urandom_range(3), $urandom_range(63), $urandom_range(3));
  endfunction

  function automatic void random_traffic(logic [7:0] mask, int count, int write_percent, int hot_percent);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        for (int index = 0; index < count; index++) begin
          push_request(c, $urandom_range(99) < write_percent, random_address(c, hot_percent));
        end
      end
    end
  endfunction

  function automatic void set_shaping(logic [7:0] mask, int gap, int ready);
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c]) begin
        valid_gap_percent[c] = gap;
        ready_percent[c] = ready;
      end
    end
  endfunction

  function automatic bit channel_drained(int c);
    return request_queue[c].size() == 0 && !presenting[c] && outstanding[c].size() == 0;
  endfunction

  logic [7:0] drain_mask;
  int         drain_limit;
  string      drain_what;
  int         drain_issued = 0;
  int         drain_done = 0;

  initial begin : drain_watcher
    forever begin
      int waited;
      bit done;
      wait (drain_issued > drain_done);
      waited = 0;
      do begin
        done = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          if (drain_mask[c] && !channel_drained(c)) begin
            done = 1'b0;
          end
        end
        if (!done) begin
          @(posedge clk_fab);
          waited++;
        end
      end while (!done && waited < drain_limit);
      if (!done) begin
        for (int c = 0; c < CHANNELS; c++) begin
          if (drain_mask[c] && !channel_drained(c)) begin
            fail($sformatf("%s: channel %0d still has %0d queued, %0d reads and %0d writes unanswered after %0d clk_fab cycles",
                           drain_what, c, request_queue[c].size() + int'(presenting[c]), outstanding_reads[c],
                           outstanding_writes[c], drain_limit));
          end
        end
      end
      drain_done++;
    end
  end

  task automatic wait_drained(logic [7:0] mask, int limit, string what);
    drain_mask = mask;
    drain_limit = limit;
    drain_what = what;
    drain_issued++;
    wait (drain_done == drain_issued);
  endtask

  // RESETS
  task automatic reset_mc(int hold_cycles);
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (outstanding[c][tag]) begin
        outstanding[c][tag].error_allowed = 1'b1;
      end
    end
    mc_reset_window = 1'b1;
    controller_in_reset = 1'b1;
    -> device_control_update;
    @(posedge clk_mc);
    #0.21;
    rst_mc_n = 1'b0;
    wait_mc(hold_cycles);
    #0.33;
    rst_mc_n = 1'b1;
    mc_reset_window = 1'b0;
    wait_mc(2);
    controller_in_reset = 1'b0;
    -> device_control_update;
  endtask

  // RUN END
  task automatic finish_run();
    int violations_total;
    memory_checks_done = 0;
    -> memory_check_request;
    wait (memory_checks_done == CHANNELS);
    violations_total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      violations_total += device_violations[c];
      if (deferred[c].size() != 0) begin
        fail($sformatf("channel %0d has %0d reads still unchecked", c, deferred[c].size()));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      $display("channel %0d: %0d reads, %0d writes accepted; %0d errors; longest latency %0d clk_fab cycles; device RD %0d WR %0d ACT %0d REF %0d",
               c, accepted_reads[c], accepted_writes[c], error_responses[c], max_latency[c],
               device_rd_count[c], device_wr_count[c], device_act_count[c], device_ref_count[c]);
    end
    if (violations_total != 0 && failures == 0) begin
      fail($sformatf("device models reported %0d violations", violations_total));
    end
    run_finished = 1'b1;
    if (failures == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d failures, first: %s", test_name, failures, first_failure);
    end
    $finish;
  endtask

  // WATCHDOG
  realtime watchdog_ns = 30000.0;       // absolute limit of the current step

  initial begin
    forever begin
      #1000;
      if ($realtime > watchdog_ns && !run_finished) begin
        fail($sformatf("watchdog: run %s did not finish within %0t ns", test_name, watchdog_ns));
        run_finished = 1'b1;
        $display("BENCH FAIL %s: %0d failures, first: %s", test_name, failures, first_failure);
        $finish;
      end
    end
  end

  // POWER-UP
  // The resets fall just after time zero, ahead of the first clock edge, so
  // that the reset synchronizers see a falling edge even from a random start.
  // Each domain runs on its start state until its reset synchronizer passes
  // the reset on, so the design's assertions start once the resets are in.
  task automatic power_up();
    $assertoff;
    #0.1;
    rst_mc_n = 1'b0;
    rst_fab_n = 1'b0;
    wait_mc(8);
    $asserton;
    @(negedge clk_mc);
    device_clock_enable = 1'b1;
    #30.3;
    rst_fab_n = 1'b1;
    #0.9;
    rst_mc_n = 1'b1;
    wait_fab(4);
    checks_enabled = 1'b1;
    wait_commit(8'hFF);
    wait_status(16, 8'hFF, 8'hFF, 4000, "channel ready after power-up");
  endtask

  // TEST: REGISTERS AND RING
  task automatic test_regs();
    logic [7:0]  rw_registers [$];
    logic [31:0] value;
    logic [31:0] data;
    logic [31:0] reads [4];
    settings_t   defaults;
    int          busy_seen;

    defaults = default_settings();
    rw_registers = '{REG_CTRL, REG_TIMING0, REG_TIMING1, REG_TIMING2, REG_TIMING3, REG_LATENCY, REG_SCHED,
                     REG_RETRY, REG_REFRESH, REG_SELF_REFRESH, REG_IRQ_ENABLE};

    // Reset values
    foreach (rw_registers[index]) begin
      ahb_expect(rw_registers[index], register_value(defaults, rw_registers[index]), 32'hFFFF_FFFF, "reset value");
    end
    ahb_expect(REG_COMMIT, 32'h0000_FF00, 32'hFFFF_FFFF, "COMMIT after power-up");
    ahb_expect(REG_STATUS, 32'h00FF_0000, 32'hFFFF_FF00, "STATUS after power-up");
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "reset value");
    for (int c = 0; c < CHANNELS; c++) begin
      ahb_expect(REG_ERROR_COUNT + 8'(4 * c), 32'h0, 32'hFFFF_FFFF, "reset value");
    end
    foreach (rw_registers[index]) begin
      if (register_value(defaults, rw_registers[index]) != (register_value(defaults, rw_registers[index]) & register_mask(rw_registers[index]))) begin
        fail($sformatf("bench register table: reset value of %02h outside its mask", rw_registers[index]));
      end
    end

    // Read-write behaviour
    foreach (rw_registers[index]) begin
      for (int round = 0; round < 3; round++) begin
        value = (round == 0) ? 32'hFFFF_FFFF : (round == 1) ? 32'h0 : $urandom();
        ahb_write(rw_registers[index], value);
        ahb_expect(rw_registers[index], value & register_mask(rw_registers[index]), 32'hFFFF_FFFF,
                   $sformatf("write %08h", value));
      end
      // Byte and halfword writes are ignored.
      ahb_write(rw_registers[index], 32'hA5A5_A5A5, 3'd0);
      ahb_write(rw_registers[index], 32'h5A5A_5A5A, 3'd1);
      ahb_expect(rw_registers[index], value & register_mask(rw_registers[index]), 32'hFFFF_FFFF, "after byte and halfword writes");
      ahb_write(rw_registers[index], register_value(defaults, rw_registers[index]));
      ahb_expect(rw_registers[index], register_value(defaults, rw_registers[index]), 32'hFFFF_FFFF, "restored");
    end

    // Idle and unselected transfers change nothing
    @(posedge clk_fab);
    #DRIVE_SKEW;
    ahb_drive(1'b1, REG_CTRL, 2'b00, 1'b1, 3'd2);
    @(posedge clk_fab);
    #DRIVE_SKEW;
    ahb_drive(1'b0, REG_TIMING0, 2'b10, 1'b1, 3'd2);
    ahb_hwdata = 32'h0;
    @(posedge clk_fab);
    #DRIVE_SKEW;
    ahb_drive(1'b0, REG_TIMING0, 2'b00, 1'b0, 3'd2);
    ahb_hwdata = 32'h0;
    ahb_expect(REG_CTRL, register_value(defaults, REG_CTRL), 32'hFFFF_FFFF, "after an IDLE transfer");
    ahb_expect(REG_TIMING0, register_value(defaults, REG_TIMING0), 32'hFFFF_FFFF, "after an unselected transfer");

    // Read-only, write-one-to-clear and unmapped registers
    ahb_write(REG_STATUS, 32'h0);
    ahb_expect(REG_STATUS, 32'h00FF_0000, 32'hFFFF_FF00, "STATUS after a write");
    ahb_write(REG_IRQ_STATUS, 32'hFF);
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing nothing");
    for (int c = 0; c < CHANNELS; c++) begin
      ahb_write(REG_ERROR_COUNT + 8'(4 * c), 32'hFFFF);
      ahb_expect(REG_ERROR_COUNT + 8'(4 * c), 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT after a write");
    end
    foreach (rw_registers[index]) begin
      ahb_write(rw_registers[index], register_value(defaults, rw_registers[index]));
    end
    for (int address = 'h38; address < 'h100; address += 4) begin
      if (address >= 'h40 && address < 'h60) begin
        continue;
      end
      ahb_write(8'(address), 32'hFFFF_FFFF);
      ahb_expect(8'(address), 32'h0, 32'hFFFF_FFFF, "unmapped address");
    end
    ahb_write(REG_IRQ_ENABLE, 32'hFF);
    wait_fab(3);
    if (fab_irq !== 1'b0) begin
      fail("fab_irq high with IRQ_STATUS clear");
    end
    ahb_write(REG_IRQ_ENABLE, 32'h0);

    // Back-to-back reads
    @(posedge clk_fab);
    #DRIVE_SKEW;
    ahb_drive(1'b1, REG_TIMING0, 2'b10, 1'b0, 3'd2);
    for (int index = 0; index < 4; index++) begin
      @(posedge clk_fab);
      if (index > 0) begin
        reads[index - 1] = ahb_hrdata;
      end
      #DRIVE_SKEW;
      if (index == 3) begin
        ahb_drive(1'b0, REG_TIMING0, 2'b00, 1'b0, 3'd2);
      end else begin
        ahb_drive(1'b1, REG_TIMING0 + 8'(4 * (index + 1)), 2'b10, 1'b0, 3'd2);
      end
    end
    @(posedge clk_fab);
    reads[3] = ahb_hrdata;
    for (int index = 0; index < 4; index++) begin
      if (reads[index] !== register_value(defaults, REG_TIMING0 + 8'(4 * index))) begin
        fail($sformatf("back-to-back read %0d of %02h returned %08h", index, REG_TIMING0 + 8'(4 * index), reads[index]));
      end
    end

    // COMMIT handshake
    ahb_write(REG_COMMIT, 32'h0000_000F);
    busy_seen = 0;
    for (int poll = 0; poll < 3; poll++) begin
      ahb_read(REG_COMMIT, data);
      if ((data[7:0] & 8'hF0) != 0) begin
        fail($sformatf("COMMIT busy %02h covers channels outside the mask 0F", data[7:0]));
      end
      busy_seen |= int'(data[7:0]);
    end
    if (busy_seen == 0) begin
      fail("COMMIT busy never seen after a commit");
    end
    wait_commit(8'hFF);
    ahb_expect(REG_COMMIT, 32'h0000_FF00, 32'hFFFF_FFFF, "COMMIT after the handshake");

    // A commit reaches only the channels in its mask: DBI off in channel 0.
    begin
      settings_t no_dbi;
      no_dbi = defaults;
      no_dbi.dbi_enable = 1'b0;
      program_settings(no_dbi, 8'h01);
      ahb_write(REG_CTRL, register_value(defaults, REG_CTRL));
      set_shaping(8'hFF, 10, 90);
      random_traffic(8'hFF, 60, 50, 30);
      wait_drained(8'hFF, 20000, "traffic after a one-channel commit");
      program_settings(defaults, 8'h01);
    end

    // Ring stage latency
    begin
      logic [559:0] driven [$];
      logic [559:0] value_now;
      for (int cycle = 0; cycle < 200; cycle++) begin
        @(posedge clk_fab);
        if (driven.size() >= 2) begin
          if (ring_out !== driven[driven.size() - 2]) begin
            fail($sformatf("ring_out at cycle %0d is not ring_in of the previous cycle", cycle));
          end
        end
        for (int word = 0; word < 18; word++) begin
          value_now[32*word +: 32] = $urandom();
        end
        #DRIVE_SKEW;
        ring_in = value_now;
        driven.push_back(value_now);
      end
    end
  endtask

  // TEST: THROUGHPUT WORKLOAD
  task automatic test_workload();
    int           warmup;
    int           window;
    int           reads_per_channel;
    longint       start_bursts [CHANNELS];
    longint       start_cycle;
    longint       total;
    longint       pd_start [CHANNELS];
    longint       idle_cycles_start;
    int           idle_cycles;
    int           percent;
    int           rows [CHANNELS];

    warmup = 400;
    window = 3 * 1520;
    reads_per_channel = 6200;
    watchdog_ns = $realtime + 40000.0;
    set_shaping(8'hFF, 0, 100);
    for (int c = 0; c < CHANNELS; c++) begin
      rows[c] = 64 * c;
      for (int index = 0; index < reads_per_channel; index++) begin
        push_request(c, 1'b0, 24'((rows[c] << 10) + index));
      end
    end

    // Steady window starts once every channel streams.
    wait (read_bursts_seen[0] > 0 && read_bursts_seen[7] > 0);
    wait_mc(warmup);
    start_cycle = mc_cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      start_bursts[c] = read_bursts_seen[c];
    end
    $display("FIGURE stream_start_ns %0d", int'($realtime));
    wait_mc(window);
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total += read_bursts_seen[c] - start_bursts[c];
      $display("channel %0d delivered %0d read bursts in %0d clk_mc cycles", c, read_bursts_seen[c] - start_bursts[c], mc_cycle - start_cycle);
      if (request_queue[c].size() == 0) begin
        fail($sformatf("channel %0d ran out of requests inside the window", c));
      end
    end
    $display("FIGURE stream_end_ns %0d", int'($realtime));
    percent = int'((total * 100) / (longint'(CHANNELS) * (mc_cycle - start_cycle)));
    $display("FIGURE read_stream_pct %0d", percent);

    wait_drained(8'hFF, 20000, "read stream");

    // Idle time with power-down and gating
    idle_cycles = 1200;
    wait_mc(100);
    idle_cycles_start = mc_cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      pd_start[c] = device_pd_cycles[c];
    end
    $display("FIGURE idle_start_ns %0d", int'($realtime));
    wait_mc(idle_cycles);
    $display("FIGURE idle_end_ns %0d", int'($realtime));
    total = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      total += device_pd_cycles[c] - pd_start[c];
    end
    $display("FIGURE idle_power_down_pct %0d", int'((total * 100) / (longint'(CHANNELS) * (mc_cycle - idle_cycles_start))));
    wait_status(0, 8'hFF, 8'hFF, 200, "pwr_idle when idle");
  endtask

  // TEST: MIXED RANDOM TRAFFIC
  task automatic test_random(int seed);
    settings_t s;
    int        requests;

    s = default_settings();
    if (seed == 2) begin
      s.dbi_enable = 1'b0;
      s.read_latency = 16;
      s.write_latency = 11;
      s.wrcrc_latency = 14;
      s.t_rcd = 12;
      s.t_rp = 12;
      s.t_ras = 27;
      s.t_rc = 39;
      s.t_ccdl = 3;
      s.t_ccds = 2;
      s.t_rrdl = 5;
      s.t_rrds = 4;
      s.t_faw = 28;
      s.t_rtp = 4;
      s.t_wtrl = 16;
      s.t_wtrs = 13;
      s.t_rtw = 10;
      s.t_wr = 18;
      s.t_rfc = 110;
      s.t_xp = 7;
      s.t_xs = 130;
      s.wm_high = 12;
      s.wm_low = 4;
      s.write_age = 20;
      s.turnaround_ratio = 2;
      s.hit_cap = 4;
      s.retry_limit = 5;
      s.refresh_interval = 900;
      s.pd_idle = 12;
    end else begin
      s.wm_high = 16;
      s.wm_low = 6;
      s.write_age = 40;
      s.hit_cap = 8;
      s.t_faw = 26;
      s.pd_idle = 20;
      s.refresh_interval = 1200;
      s.turnaround_ratio = 6;
    end
    program_settings(s);

    requests = 300;
    watchdog_ns = $realtime + 60000.0;
    for (int c = 0; c < CHANNELS; c++) begin
      valid_gap_percent[c] = $urandom_range(40);
      ready_percent[c] = 60 + $urandom_range(40);
    end
    random_traffic(8'hFF, requests, 45, 40);

    // Sparse single CRC errors, and write CRCs that answer no write
    set_stray_crcs(150);
    injection_spacing = 300;
    injection_doubles = 1'b0;
    injection_active = 1'b1;
    wait_drained(8'hFF, 40000, "random traffic");
    stop_injection();
    wait_drained(8'hFF, 10000, "random traffic after the last injection");
    set_stray_crcs(0);
    expect_strays("random traffic");
    latency_limit = liveness_limit;
  endtask

  // Returns next to a command, at the reset settings with nothing else
  // outstanding. A read to a closed bank has its RD tRCD after its ACT, and
  // the device returns a burst with random data, DBI and matching CRC in the
  // cycle before the RD, or in the RD's own cycle. A write gets a random CRC
  // in its WR's own cycle. No command is outstanding for either, so the read
  // must return the device's data and the WR must go once. A refresh that
  // moves the RD off its cycle repeats the round.
  task automatic strays_next_to_commands();
    settings_t s;
    string     cases [3];
    s = default_settings();
    cases = '{"a read return in the cycle before the RD", "a read return in the RD's own cycle",
              "a write CRC in the WR's own cycle"};
    set_shaping(8'hFF, 0, 100);
    for (int round = 0; round < 3; round++) begin
      bit missed;
      missed = 1'b1;
      for (int attempt = 0; attempt < 3 && missed; attempt++) begin
        int     failures_before;
        longint wr_before [CHANNELS];
        longint strays_before [CHANNELS];
        failures_before = failures;
        for (int c = 0; c < CHANNELS; c++) begin
          wr_before[c] = device_wr_count[c];
          strays_before[c] = device_stray_crcs_at_write[c];
          if (round < 2) begin
            stray_read_offset[c] = s.t_rcd - 1 + round;
          end else begin
            stray_crc_at_write[c] = 1'b1;
          end
        end
        -> device_control_update;
        #0;
        for (int c = 0; c < CHANNELS; c++) begin
          push_request(c, round == 2, make_address(130 + attempt, round, 3 * c, c % 4));
        end
        wait_drained(8'hFF, 1000, cases[round]);
        wait_mc(s.write_latency + s.wrcrc_latency + 8);
        missed = 1'b0;
        for (int c = 0; c < CHANNELS; c++) begin
          if (round < 2) begin
            if (device_stray_read_cycle[c] != device_stray_read_act[c] + s.t_rcd - 1 + round
                || device_stray_read_rd[c] != device_stray_read_act[c] + s.t_rcd) begin
              missed = 1'b1;
            end
          end else begin
            if (device_stray_crcs_at_write[c] != strays_before[c] + 1) begin
              missed = 1'b1;
            end
            if (device_wr_count[c] - wr_before[c] != 1) begin
              fail($sformatf("channel %0d sent %0d WR for one write after %s, expected 1",
                             c, device_wr_count[c] - wr_before[c], cases[round]));
            end
          end
        end
        if (failures != failures_before) begin
          fail($sformatf("%s was taken as the command's return", cases[round]));
        end
        if (missed) begin
          note($sformatf("bench: %s missed its cycle on some channel, attempt %0d", cases[round], attempt));
        end
      end
      if (missed) begin
        fail($sformatf("bench: %s missed its cycle in three attempts", cases[round]));
      end
    end
  endtask

  // Replays in a stream of 300 requests of one kind a channel, one row a
  // bank, offered back to back so that a column command goes nearly every
  // cycle, with about one burst in ten corrupted on the wire. Writes alone
  // keep the channel in write drain, reads alone in read mode. The device
  // models judge each replay: when every condition of the interface holds in
  // the fourth cycle after the failing dfi_wrcrc_valid or dfi_rddata_valid,
  // the replay must be on dfi_cmd in that cycle.
  task automatic replays_in_stream(bit write, int row);
    string kind;
    kind = "read";
    if (write) begin
      kind = "write";
    end
    set_shaping(8'hFF, 0, 100);
    -> replay_tracking_start;
    #0;
    write_error_percent = write ? 10 : 0;
    read_error_percent = write ? 0 : 10;
    -> device_control_update;
    #0;
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 300; index++) begin
        push_request(c, write, 24'((row << 10) + index));
      end
    end
    wait_drained(8'hFF, 6000, $sformatf("%s stream with corrupted %s CRCs", kind, kind));
    write_error_percent = 0;
    read_error_percent = 0;
    -> device_control_update;
    #0;
    wait_mc(60);
    replay_summaries_done = 0;
    -> replay_summary_request;
    wait (replay_summaries_done == CHANNELS);
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d: %0d %s replays, %0d met every condition in the fourth cycle, %0d of them late",
                     c, replays_tracked[c], kind, replays_checked[c], replays_late[c]));
      if (replays_late[c] != 0 || replays_early[c] != 0) begin
        fail($sformatf("channel %0d: %0d of %0d %s replays that met every condition were late, %0d early, first: %s",
                       c, replays_late[c], replays_checked[c], kind, replays_early[c], replay_report[c]));
      end
      if (replays_checked[c] < 8) begin
        fail($sformatf("bench: channel %0d had only %0d %s replays that met every condition", c, replays_checked[c], kind));
      end
    end
  endtask

  task automatic replays_in_write_stream();
    replays_in_stream(1'b1, 140);
  endtask

  task automatic replays_in_read_stream();
    replays_in_stream(1'b0, 141);
  endtask

  // TEST: CRC REPLAY
  task automatic test_crc_replay();
    longint rd_start [CHANNELS];
    longint wr_start [CHANNELS];
    longint reads_start [CHANNELS];
    longint writes_start [CHANNELS];

    watchdog_ns = $realtime + 60000.0;
    for (int c = 0; c < CHANNELS; c++) begin
      rd_start[c] = device_rd_count[c];
      wr_start[c] = device_wr_count[c];
      reads_start[c] = accepted_reads[c];
      writes_start[c] = accepted_writes[c];
      injected_reads[c] = 0;
      injected_writes[c] = 0;
    end
    set_shaping(8'hFF, 10, 90);
    random_traffic(8'hFF, 300, 50, 85);

    // Errors on every channel, single and double, read and write, and write
    // CRCs that answer no write
    set_stray_crcs(100);
    injection_spacing = 80;
    injection_doubles = 1'b1;
    injection_active = 1'b1;
    wait_drained(8'hFF, 40000, "traffic with CRC errors");
    stop_injection();
    wait_drained(8'hFF, 10000, "traffic after the last injection");
    set_stray_crcs(0);
    expect_strays("traffic with CRC errors");
    latency_limit = liveness_limit;
    wait_mc(100);
    for (int c = 0; c < CHANNELS; c++) begin
      longint extra_reads;
      longint extra_writes;
      extra_reads = (device_rd_count[c] - rd_start[c]) - (accepted_reads[c] - reads_start[c]);
      extra_writes = (device_wr_count[c] - wr_start[c]) - (accepted_writes[c] - writes_start[c]);
      note($sformatf("channel %0d: %0d read and %0d write CRC errors injected, %0d RD and %0d WR reissued",
                     c, injected_reads[c], injected_writes[c], extra_reads, extra_writes));
      if (injected_reads[c] == 0 || injected_writes[c] == 0) begin
        fail($sformatf("channel %0d saw no injected read or write CRC error", c));
      end
      if (extra_reads != injected_reads[c]) begin
        fail($sformatf("channel %0d reissued %0d reads for %0d read CRC errors", c, extra_reads, injected_reads[c]));
      end
      if (extra_writes != injected_writes[c]) begin
        fail($sformatf("channel %0d replayed %0d writes for %0d write CRC errors", c, extra_writes, injected_writes[c]));
      end
    end

    // Same-address order with tCCDL and tCCDS at 1, and the turnarounds at 1,
    // so no bank timer separates two commands to one address. The first write
    // of each pair fails its CRC once, so its replay would overwrite a later
    // write, or a read, that went out before its CRC was checked.
    begin
      settings_t s;
      s = default_settings();
      s.t_ccdl = 1;
      s.t_ccds = 1;
      s.t_wtrl = 1;
      s.t_wtrs = 1;
      s.t_rtw = 1;
      program_settings(s);
      set_shaping(8'hFF, 0, 100);
      for (int round = 0; round < 4; round++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          inject_errors(c, 0, 1);
          push_request(c, 1'b1, make_address(30, round, 2 * c, c % 4));
          push_request(c, 1'b1, make_address(30, round, 2 * c, c % 4));
          push_request(c, 1'b0, make_address(30, round, 2 * c, c % 4));
        end
        wait_drained(8'hFF, 3000, "back-to-back writes and a read of one address at tCCDL 1");
        for (int c = 0; c < CHANNELS; c++) begin
          inject_errors(c, 0, 1);
          push_request(c, 1'b1, make_address(31, round, 2 * c + 1, c % 4));
          push_request(c, 1'b0, make_address(31, round, 2 * c + 1, c % 4));
        end
        wait_drained(8'hFF, 3000, "a write then a read of one address at tCCDL 1");
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (device_wr_errors_left[c] != 0) begin
          fail($sformatf("channel %0d: write CRC errors injected at tCCDL 1 not consumed", c));
        end
      end
      program_settings(default_settings());
    end

    // A replay whose bank another row has taken. The write CRC comes late, so
    // a second write to another row of the same bank has opened its row by
    // the time the first write fails, and the replay must precharge the bank
    // itself. Each round uses another bank, and the responses are bounded
    // well below a refresh interval, which would close the bank anyway.
    begin
      settings_t s;
      s = default_settings();
      s.wrcrc_latency = 31;
      program_settings(s);
      set_shaping(8'hFF, 0, 100);
      latency_limit = 400;
      for (int round = 0; round < 16; round++) begin
        for (int c = 0; c < CHANNELS; c++) begin
          inject_errors(c, 0, 1);
          push_request(c, 1'b1, make_address(34, round / 4, 2 * c, round % 4));
          push_request(c, 1'b1, make_address(35, round / 4, 2 * c, round % 4));
        end
        wait_drained(8'hFF, 3000, "replay to a bank that another row has taken");
      end
      latency_limit = liveness_limit;
      for (int c = 0; c < CHANNELS; c++) begin
        if (device_wr_errors_left[c] != 0) begin
          fail($sformatf("channel %0d: write CRC errors injected for the replays across rows not consumed", c));
        end
      end
      program_settings(default_settings());
    end

    replays_in_hit_streaks();
    replays_in_write_stream();
    replays_in_read_stream();

    // Last, because a stray write CRC taken as the write's can leave the
    // write without an answer.
    strays_next_to_commands();
  endtask

  // TEST: RETRY LIMIT
  task automatic test_retry_limit();
    localparam int STUCK = 3;
    logic [31:0] data;
    longint      rd_start;
    longint      wr_start;
    int          stuck_requests;
    logic [23:0] failed_addresses [$];

    watchdog_ns = $realtime + 60000.0;
    ahb_expect(REG_IRQ_ENABLE, 32'h0, 32'hFFFF_FFFF, "IRQ_ENABLE before the stuck lane");
    rd_start = device_rd_count[STUCK];
    wr_start = device_wr_count[STUCK];

    // Stuck lane on one channel, normal traffic elsewhere
    set_stuck_lane(STUCK, 1'b1);
    error_mode[STUCK] = 1'b1;
    set_shaping(8'hFF, 10, 90);
    stuck_requests = 0;
    for (int index = 0; index < 12; index++) begin
      logic [23:0] address;
      address = make_address(3, index % 4, index, index % 4);
      push_request(STUCK, 1'b1, address);
      push_request(STUCK, 1'b0, address);
      failed_addresses.push_back(address);
      stuck_requests += 2;
    end
    random_traffic(8'hF7, 150, 50, 40);
    wait_drained(8'hFF, 40000, "traffic with a stuck lane");
    if (error_responses[STUCK] != stuck_requests) begin
      fail($sformatf("stuck channel answered %0d of %0d requests with an error", error_responses[STUCK], stuck_requests));
    end
    if (device_rd_count[STUCK] - rd_start != 4 * (stuck_requests / 2)) begin
      fail($sformatf("stuck channel issued %0d RD for %0d reads, expected each tried 1 + 3 times",
                     device_rd_count[STUCK] - rd_start, stuck_requests / 2));
    end
    if (device_wr_count[STUCK] - wr_start != 4 * (stuck_requests / 2)) begin
      fail($sformatf("stuck channel issued %0d WR for %0d writes, expected each tried 1 + 3 times",
                     device_wr_count[STUCK] - wr_start, stuck_requests / 2));
    end
    set_stuck_lane(STUCK, 1'b0);
    error_mode[STUCK] = 1'b0;

    // Status, counters and the interrupt
    wait_fab(10);
    ahb_expect(REG_IRQ_STATUS, 32'(1 << STUCK), 32'hFFFF_FFFF, "IRQ_STATUS after retry-limit errors");
    for (int c = 0; c < CHANNELS; c++) begin
      ahb_expect(REG_ERROR_COUNT + 8'(4 * c), (c == STUCK) ? 32'(stuck_requests) : 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT");
    end
    if (fab_irq !== 1'b0) begin
      fail("fab_irq high with IRQ_ENABLE clear");
    end
    ahb_write(REG_IRQ_ENABLE, 32'(1 << ((STUCK + 1) % 8)));
    wait_fab(3);
    if (fab_irq !== 1'b0) begin
      fail("fab_irq high with the channel's enable bit clear");
    end
    ahb_write(REG_IRQ_ENABLE, 32'hFF);
    wait_fab(3);
    if (fab_irq !== 1'b1) begin
      fail("fab_irq low with IRQ_STATUS and IRQ_ENABLE set");
    end
    ahb_write(REG_IRQ_STATUS, 32'(~(1 << STUCK)) & 32'hFF);
    ahb_expect(REG_IRQ_STATUS, 32'(1 << STUCK), 32'hFFFF_FFFF, "IRQ_STATUS after clearing other bits");
    ahb_write(REG_IRQ_STATUS, 32'(1 << STUCK));
    ahb_expect(REG_IRQ_STATUS, 32'h0, 32'hFFFF_FFFF, "IRQ_STATUS after clearing");
    wait_fab(3);
    if (fab_irq !== 1'b0) begin
      fail("fab_irq high after IRQ_STATUS was cleared");
    end
    ahb_write(REG_ERROR_COUNT + 8'(4 * STUCK), 32'h0);
    ahb_expect(REG_ERROR_COUNT + 8'(4 * STUCK), 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT after clearing");

    // A lower limit: each command tried 1 + 1 times
    begin
      settings_t s;
      s = default_settings();
      s.retry_limit = 1;
      program_settings(s);
      rd_start = device_rd_count[STUCK];
      wr_start = device_wr_count[STUCK];
      set_stuck_lane(STUCK, 1'b1);
      error_mode[STUCK] = 1'b1;
      push_request(STUCK, 1'b1, failed_addresses[0]);
      push_request(STUCK, 1'b0, failed_addresses[1]);
      wait_drained(8'hFF, 20000, "stuck lane with retry limit 1");
      if (device_rd_count[STUCK] - rd_start != 2 || device_wr_count[STUCK] - wr_start != 2) begin
        fail($sformatf("retry limit 1: %0d RD and %0d WR issued, expected 2 each",
                       device_rd_count[STUCK] - rd_start, device_wr_count[STUCK] - wr_start));
      end
      set_stuck_lane(STUCK, 1'b0);
      error_mode[STUCK] = 1'b0;
      wait_fab(10);
      ahb_expect(REG_ERROR_COUNT + 8'(4 * STUCK), 32'd2, 32'hFFFF_FFFF, "ERROR_COUNT with retry limit 1");
      wait_fab(3);
      if (fab_irq !== 1'b1) begin
        fail("fab_irq low after a new retry-limit error");
      end
      ahb_write(REG_IRQ_STATUS, 32'hFF);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      program_settings(default_settings());
    end

    // The channel recovers: rewrite the failed addresses and read them back.
    foreach (failed_addresses[index]) begin
      push_request(STUCK, 1'b0, failed_addresses[index]);
      push_request(STUCK, 1'b1, failed_addresses[index]);
      push_request(STUCK, 1'b0, failed_addresses[index]);
    end
    wait_drained(8'hFF, 20000, "recovery after the stuck lane");

    // A write that ends by the retry limit leaves its burst undefined, and a
    // read of its address behind it passes its own CRC and returns without an
    // error. At a limit of 1 the write fails twice and the read never fails.
    begin
      settings_t s;
      longint    rd_before [CHANNELS];
      longint    wr_before [CHANNELS];
      s = default_settings();
      s.retry_limit = 1;
      program_settings(s);
      for (int c = 0; c < CHANNELS; c++) begin
        rd_before[c] = device_rd_count[c];
        wr_before[c] = device_wr_count[c];
        inject_errors(c, 0, 2);
        push_failing_write(c, make_address(7, 2, 11 + c, c % 4));
        push_request(c, 1'b0, make_address(7, 2, 11 + c, c % 4));
      end
      wait_drained(8'hFF, 4000, "read behind a write ended by the retry limit");
      for (int c = 0; c < CHANNELS; c++) begin
        if (device_wr_count[c] - wr_before[c] != 2 || device_rd_count[c] - rd_before[c] != 1) begin
          fail($sformatf("channel %0d: %0d WR and %0d RD for a write failing twice at limit 1 and one read, expected 2 and 1",
                         c, device_wr_count[c] - wr_before[c], device_rd_count[c] - rd_before[c]));
        end
      end
      wait_fab(10);
      ahb_write(REG_IRQ_STATUS, 32'hFF);

      // Each channel counted its failed write, the stuck channel on top of its
      // two from the limit of 1. A write clears each count.
      for (int c = 0; c < CHANNELS; c++) begin
        ahb_expect(REG_ERROR_COUNT + 8'(4 * c), (c == STUCK) ? 32'd3 : 32'd1, 32'hFFFF_FFFF, "ERROR_COUNT before clearing");
        ahb_write(REG_ERROR_COUNT + 8'(4 * c), 32'h0);
        ahb_expect(REG_ERROR_COUNT + 8'(4 * c), 32'h0, 32'hFFFF_FFFF, "ERROR_COUNT after clearing");
      end
    end

    // ERROR_COUNT cleared in the clk_fab cycle of a retry-limit increment must
    // read 1. The increment edge E is found from fab_irq, which rises one edge
    // after IRQ_STATUS and the count load together, so the bench sees it at
    // E + 2. Each trial aims the clearing write's last data-phase edge at E as
    // the previous trial measured it from acceptance, plus an offset swept over
    // -2 to 2, then classifies the trial by its own measured E.
    begin
      settings_t   s;
      longint      target;
      longint      increment;
      longint      accepted;
      int          offset;
      int          aligned;
      int          last_delay;
      int          delay_count;
      logic [31:0] count;
      s = default_settings();
      s.retry_limit = 0;
      s.pd_enable = 1'b0;
      program_settings(s);
      ahb_write(REG_IRQ_ENABLE, 32'(1 << STUCK));
      set_stuck_lane(STUCK, 1'b1);
      aligned = 0;
      last_delay = 0;
      delay_count = 0;
      for (int trial = 0; trial < 30; trial++) begin
        ahb_write(REG_IRQ_STATUS, 32'hFF);
        ahb_write(REG_ERROR_COUNT + 8'(4 * STUCK), 32'h0);
        wait_fab(4);
        irq_rise_cycle = -1;
        accepted = accepted_writes[STUCK];
        push_failing_write(STUCK, make_address(8, trial % 4, trial, trial % 4));
        while (accepted_writes[STUCK] == accepted) begin
          @(posedge clk_fab);
        end
        accepted = last_accept_cycle[STUCK];
        offset = (trial % 5) - 2;
        if (delay_count > 0) begin
          target = accepted + last_delay + offset;
          // Address phase after edge target - 2, data phase ends at edge target.
          while (fab_cycle < target - 1) begin
            @(posedge clk_fab);
            #DRIVE_SKEW;
          end
          ahb_drive(1'b1, REG_ERROR_COUNT + 8'(4 * STUCK), 2'b10, 1'b1, 3'd2);
          @(posedge clk_fab);
          #DRIVE_SKEW;
          ahb_drive(1'b0, REG_ERROR_COUNT + 8'(4 * STUCK), 2'b00, 1'b0, 3'd2);
          ahb_hwdata = 32'h0;
          @(posedge clk_fab);
        end
        while (irq_rise_cycle < 0) begin
          @(posedge clk_fab);
          if (fab_cycle > accepted + 2000) begin
            fail("fab_irq never rose for a write ended by the retry limit");
            break;
          end
        end
        wait_drained(8'hFF, 2000, "write ended by the retry limit");
        increment = irq_rise_cycle - 2;
        last_delay = int'(increment - accepted);
        delay_count++;
        if (trial == 0) begin
          continue;
        end
        ahb_read(REG_ERROR_COUNT + 8'(4 * STUCK), count);
        if (target == increment) begin
          aligned++;
        end
        note($sformatf("ERROR_COUNT trial %0d: clear %0d clk_fab cycles from the increment, %0d after acceptance, reads %0d",
                       trial, target - increment, increment - accepted, count));
        if (count !== ((target <= increment) ? 32'd1 : 32'd0)) begin
          fail($sformatf("ERROR_COUNT reads %0d after a clear %0d clk_fab cycles from the increment, expected %0d",
                         count, target - increment, (target <= increment) ? 1 : 0));
        end
      end
      note($sformatf("ERROR_COUNT clear: %0d of 29 trials met the increment in its own cycle", aligned));
      if (aligned == 0) begin
        fail("no clearing write met a retry-limit increment in the same clk_fab cycle");
      end
      set_stuck_lane(STUCK, 1'b0);
      ahb_write(REG_IRQ_STATUS, 32'hFF);
      ahb_write(REG_IRQ_ENABLE, 32'h0);
      ahb_write(REG_ERROR_COUNT + 8'(4 * STUCK), 32'h0);
      program_settings(default_settings());
    end
  endtask

  // TEST: RESPONSE BACK-PRESSURE
  task automatic test_backpressure();
    longint writes_start [CHANNELS];
    logic [31:0] data;

    watchdog_ns = $realtime + 80000.0;

    // R3: writes keep coming while no response is taken.
    set_shaping(8'h0F, 0, 0);
    for (int c = 0; c < 4; c++) begin
      writes_start[c] = accepted_writes[c];
      for (int index = 0; index < 200; index++) begin
        push_request(c, 1'b1, random_address(c, 50));
      end
    end
    wait_fab(1500);
    for (int c = 0; c < 4; c++) begin
      if (accepted_writes[c] - writes_start[c] != ENTRIES) begin
        fail($sformatf("channel %0d accepted %0d writes with no response taken, expected exactly %0d",
                       c, accepted_writes[c] - writes_start[c], ENTRIES));
      end
      if (fab_rsp_valid[c] !== 1'b1) begin
        fail($sformatf("channel %0d offers no response after %0d writes", c, ENTRIES));
      end
    end
    set_shaping(8'h0F, 0, 100);
    wait_fab(200);
    set_shaping(8'h0F, 0, 5);
    wait_fab(600);
    set_shaping(8'h0F, 5, 70);
    random_traffic(8'h0F, 100, 40, 40);
    wait_drained(8'h0F, 30000, "writes after long back-pressure");

    // R2: reads held across regional gate closure, several times over.
    for (int round = 0; round < 4; round++) begin
      set_shaping(8'hF0, 0, 0);
      for (int c = 4; c < CHANNELS; c++) begin
        for (int index = 0; index < 40 + 10 * round; index++) begin
          push_request(c, round == 3 && index % 4 == 0, random_address(c, 30));
        end
      end
      wait_fab(400);
      wait_status(0, 8'hF0, 8'hF0, 400, "pwr_idle with responses held");
      wait_fab(300);
      set_shaping(8'hF0, 0, 100);
      wait_drained(8'hF0, 10000, $sformatf("reads across gate closure, round %0d", round));
    end

    // Read buffer full: more reads than entries with responses held
    set_shaping(8'hF0, 0, 0);
    for (int c = 4; c < CHANNELS; c++) begin
      for (int index = 0; index < 100; index++) begin
        push_request(c, 1'b0, random_address(c, 30));
      end
    end
    wait_fab(800);
    for (int c = 4; c < CHANNELS; c++) begin
      if (outstanding_reads[c] != ENTRIES) begin
        fail($sformatf("channel %0d holds %0d reads with no response taken, expected %0d", c, outstanding_reads[c], ENTRIES));
      end
    end
    set_shaping(8'hF0, 0, 50);
    wait_drained(8'hF0, 20000, "reads after a full read buffer");

    // Response pick reaches every finished entry. fab_rsp_ready is high in one
    // cycle of 8 (channels 0 to 2), 4 (3 to 5) or 2 (6 and 7) under sustained
    // mixed traffic, so all 128 entries stay in use. Round robin over 16 groups
    // of eight, rotating inside a group, answers a finished entry within
    // 16 * 8 = 128 responses, plus 4 for the pick register, the two-entry tag
    // table and the output register. The traffic is a sequential stream of
    // reads and writes, mostly row hits, with a write age of 4 units, so a
    // request finishes in the channel within about 480 clk_mc cycles: the
    // write age 16, the batch limit of 80 column commands at up to 2 cycles,
    // a refresh service of about 141, and about 160 of latencies and queue
    // wait. That is 600 clk_fab cycles, or 600 / N responses.
    begin
      settings_t s;
      int        periods [CHANNELS];
      int        requests;
      s = default_settings();
      s.write_age = 4;
      program_settings(s);
      periods = '{8, 8, 8, 4, 4, 4, 2, 2};
      for (int c = 0; c < CHANNELS; c++) begin
        ready_period[c] = periods[c];
        valid_gap_percent[c] = 0;
        max_response_gap[c] = 0;
        response_bound[c] = 128 + 4 + (600 + periods[c] - 1) / periods[c];
        requests = 4000 / periods[c];
        for (int index = 0; index < requests; index++) begin
          push_request(c, $urandom_range(99) < 50, 24'((48 << 10) + index));
        end
      end
      wait_drained(8'hFF, 12000, "traffic with fab_rsp_ready in one cycle of 2, 4 or 8");
      for (int c = 0; c < CHANNELS; c++) begin
        note($sformatf("channel %0d: fab_rsp_ready one cycle in %0d, at most %0d responses from acceptance to response, bound %0d",
                       c, periods[c], max_response_gap[c], response_bound[c]));
        response_bound[c] = 0;
        ready_period[c] = 0;
      end
      program_settings(default_settings());
    end
  endtask

  // TEST: POWER-DOWN AND SELF-REFRESH
  task automatic test_power();
    settings_t   s;
    longint      entry_delay [CHANNELS];
    longint      ref_start [CHANNELS];
    longint      pd_start [CHANNELS];
    logic [31:0] data;
    int          hold_cycles;
    bit          stayed;
    bit          entered;

    watchdog_ns = $realtime + 80000.0;
    s = default_settings();
    s.pd_idle = 16;
    program_settings(s);
    set_shaping(8'hFF, 0, 100);

    // Delay from the last response to power-down entry
    for (int c = 0; c < CHANNELS; c++) begin
      push_request(c, 1'b1, make_address(5, 0, c, 0));
    end
    wait_drained(8'hFF, 2000, "write before power-down");
    for (int cycle = 0; cycle < 1000; cycle++) begin
      entered = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        entered &= cke_rise_cycle[c] > last_response_cycle[c];
      end
      if (entered) begin
        break;
      end
      @(posedge clk_fab);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (cke_rise_cycle[c] > last_response_cycle[c]) begin
        entry_delay[c] = cke_rise_cycle[c] - last_response_cycle[c];
      end else begin
        fail($sformatf("channel %0d did not enter power-down", c));
        entry_delay[c] = 40;
      end
    end
    note($sformatf("power-down entry %0d clk_fab cycles after the last response of channel 0", entry_delay[0]));

    // R5: a request in each cycle around power-down entry
    latency_limit = 300;
    for (int offset = -12; offset <= 12; offset++) begin
      longint base [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) begin
        base[c] = last_response_cycle[c];
      end
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        automatic longint target = base[c] + entry_delay[c] + offset - 2;
        fork
          begin
            while (fab_cycle < target) begin
              @(posedge clk_fab);
            end
            push_request(channel, (offset + channel) % 2 != 0, make_address(5, 0, channel, 0));
            background_threads--;
          end
        join_none
        background_threads++;
      end
      wait (background_threads == 0);
      wait_drained(8'hFF, 2000, $sformatf("request at offset %0d from power-down entry", offset));
    end
    latency_limit = liveness_limit;

    // Power-down held across many refresh intervals
    s.refresh_interval = 300;
    program_settings(s);
    wait_mc(100);
    for (int c = 0; c < CHANNELS; c++) begin
      ref_start[c] = device_ref_count[c];
      pd_start[c] = device_pd_cycles[c];
    end
    wait_status(0, 8'hFF, 8'hFF, 400, "pwr_idle when idle");
    hold_cycles = 10 * s.refresh_interval;
    wait_mc(hold_cycles);
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_ref_count[c] == ref_start[c]) begin
        fail($sformatf("channel %0d issued no REF in %0d idle cycles", c, hold_cycles));
      end
      if (device_pd_cycles[c] - pd_start[c] < hold_cycles / 2) begin
        fail($sformatf("channel %0d spent only %0d of %0d idle cycles in power-down", c, device_pd_cycles[c] - pd_start[c], hold_cycles));
      end
    end

    // Self-refresh held past two refresh intervals, gate closed, no REF
    ahb_write(REG_SELF_REFRESH, 32'hFF);
    ahb_write(REG_COMMIT, 32'hFF);
    wait_commit(8'hFF);
    for (int cycle = 0; cycle < 3000; cycle++) begin
      entered = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        entered &= device_in_self_refresh[c];
      end
      if (entered) begin
        break;
      end
      @(posedge clk_mc);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!device_in_self_refresh[c]) begin
        fail($sformatf("channel %0d did not enter self-refresh", c));
      end
      ref_start[c] = device_ref_count[c];
    end
    wait_status(8, 8'hFF, 8'hFF, 200, "pwr_self_refresh");
    wait_status(0, 8'hFF, 8'hFF, 200, "pwr_idle in self-refresh");
    no_command_check = 1'b1;
    hold_cycles = 2 * s.refresh_interval + 400;
    stayed = 1'b1;
    // STATUS is read throughout: pwr_idle of every channel must stay set, so
    // its regional gate stays closed and no refresh becomes due.
    fork
      begin
        longint hold_end;
        hold_end = mc_cycle + hold_cycles;
        while (mc_cycle < hold_end) begin
          ahb_read(REG_STATUS, data);
          if (data[7:0] != 8'hFF || data[15:8] != 8'hFF) begin
            fail($sformatf("STATUS %08h in self-refresh, expected pwr_idle and pwr_self_refresh set", data));
            break;
          end
          wait_fab(20);
        end
      end
      for (int cycle = 0; cycle < hold_cycles; cycle++) begin
        @(posedge clk_mc);
        for (int c = 0; c < CHANNELS; c++) begin
          stayed &= device_in_self_refresh[c];
        end
      end
    join
    no_command_check = 1'b0;
    if (!stayed) begin
      fail("a channel left self-refresh while it was requested");
    end
    ahb_read(REG_STATUS, data);
    if (data[15:8] != 8'hFF || data[7:0] != 8'hFF) begin
      fail($sformatf("STATUS %08h at the end of self-refresh, expected pwr_idle and pwr_self_refresh set", data));
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_ref_count[c] != ref_start[c]) begin
        fail($sformatf("channel %0d issued REF in self-refresh", c));
      end
    end

    // Wake-up: refresh follows at once, then traffic
    ahb_write(REG_SELF_REFRESH, 32'h00);
    ahb_write(REG_COMMIT, 32'hFF);
    wait_commit(8'hFF);
    for (int cycle = 0; cycle < s.t_xs + 400; cycle++) begin
      entered = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        entered &= device_ref_count[c] > ref_start[c];
      end
      if (entered) begin
        break;
      end
      @(posedge clk_mc);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_in_self_refresh[c]) begin
        fail($sformatf("channel %0d still in self-refresh after the request was withdrawn", c));
      end else if (device_ref_count[c] == ref_start[c]) begin
        fail($sformatf("channel %0d issued no REF within tXS + 400 cycles of the commit that ended self-refresh", c));
      end
    end

    // The refresh request is raised as soon as pwr_self_refresh falls, tXS
    // after the exit, so the REF follows within a few cycles of tXS and well
    // before the refresh interval (300) could run out.
    wait_mc(2);
    for (int c = 0; c < CHANNELS; c++) begin
      longint delay;
      delay = sr_exit_ref_cycle[c] - sr_exit_cycle[c];
      if (sr_exit_cycle[c] < 0 || sr_exit_ref_cycle[c] < 0) begin
        fail($sformatf("channel %0d: no REF seen after its self-refresh exit", c));
      end else if (delay > s.t_xs + 40) begin
        fail($sformatf("channel %0d: REF %0d cycles after the self-refresh exit, expected at most tXS + 40 = %0d",
                       c, delay, s.t_xs + 40));
      end else begin
        note($sformatf("channel %0d: REF %0d cycles after the self-refresh exit", c, delay));
      end
    end
    wait_status(8, 8'hFF, 8'h00, 200, "self-refresh exit");
    set_shaping(8'hFF, 20, 80);
    random_traffic(8'hFF, 80, 50, 30);
    wait_drained(8'hFF, 20000, "traffic after self-refresh");

    // REF waits for tRC after every bank's last ACT, here 30 cycles longer
    // than tRAS and tRP together. Row misses go to one bank at a time, in
    // bank order, under a short refresh interval, so refreshes fall soon
    // after ACTs.
    s = default_settings();
    s.t_ras = 20;
    s.t_rp = 10;
    s.t_rc = 60;
    s.t_rfc = 20;
    s.refresh_interval = 150;
    s.pd_enable = 1'b0;
    program_settings(s);
    set_shaping(8'hFF, 0, 100);
    for (int bank_index = 0; bank_index < 16; bank_index++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int row = 0; row < 4; row++) begin
          push_request(c, 1'b0, make_address(80 + row, bank_index / 4, c, bank_index % 4));
        end
      end
      wait_drained(8'hFF, 3000, "row misses to one bank under frequent refresh");
    end

    // Self-refresh from power-down, and the hit cap after it. The request for
    // self-refresh must end power-down at once, so it comes just after a
    // refresh at the longest interval, when no due refresh can wake the
    // channel. Three reads to bank 9 before it leave a streak that the PREA of
    // the entry clears, so after the exit at least hit_cap hits to bank 9 go
    // before the PRE for a miss queued behind them. tRCD is long so that all
    // of them are queued before the first RD.
    s = default_settings();
    s.refresh_interval = 2047;
    s.pd_idle = 16;
    s.hit_cap = 4;
    s.t_rcd = 40;
    program_settings(s);
    for (int c = 0; c < CHANNELS; c++) begin
      ref_start[c] = device_ref_count[c];
    end
    for (int cycle = 0; cycle < 2500; cycle++) begin
      entered = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        entered &= device_ref_count[c] != ref_start[c];
      end
      if (entered) begin
        break;
      end
      @(posedge clk_mc);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      push_request(c, 1'b0, make_address(90, 2, 0, 1));
      push_request(c, 1'b0, make_address(90, 2, 1, 1));
      push_request(c, 1'b0, make_address(90, 2, 2, 1));
    end
    wait_drained(8'hFF, 2000, "three reads to bank 9");
    for (int cycle = 0; cycle < 400; cycle++) begin
      entered = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        entered &= device_in_power_down[c];
      end
      if (entered) begin
        break;
      end
      @(posedge clk_mc);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (!device_in_power_down[c]) begin
        fail($sformatf("channel %0d not in power-down before the self-refresh request", c));
      end
    end
    ahb_write(REG_SELF_REFRESH, 32'hFF);
    ahb_write(REG_COMMIT, 32'hFF);
    begin
      longint request_cycle;
      longint entry_cycle [CHANNELS];
      request_cycle = mc_cycle;
      for (int c = 0; c < CHANNELS; c++) begin
        entry_cycle[c] = -1;
      end
      for (int cycle = 0; cycle < 1000; cycle++) begin
        entered = 1'b1;
        for (int c = 0; c < CHANNELS; c++) begin
          if (device_in_self_refresh[c] && entry_cycle[c] < 0) begin
            entry_cycle[c] = mc_cycle;
          end
          entered &= entry_cycle[c] >= 0;
        end
        if (entered) begin
          break;
        end
        @(posedge clk_mc);
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (entry_cycle[c] < 0 || entry_cycle[c] - request_cycle > 300) begin
          fail($sformatf("channel %0d: self-refresh from power-down entered %0d clk_mc cycles after the COMMIT, bound 300",
                         c, entry_cycle[c] < 0 ? -1 : entry_cycle[c] - request_cycle));
        end
      end
      note($sformatf("self-refresh from power-down entered %0d clk_mc cycles after the COMMIT on channel 0",
                     entry_cycle[0] - request_cycle));
    end
    wait_commit(8'hFF);
    wait_mc(100);
    for (int c = 0; c < CHANNELS; c++) begin
      ref_start[c] = device_ref_count[c];
    end
    ahb_write(REG_SELF_REFRESH, 32'h00);
    ahb_write(REG_COMMIT, 32'hFF);
    wait_commit(8'hFF);
    wait_status(8, 8'hFF, 8'h00, 200, "self-refresh exit before the hit cap");
    for (int cycle = 0; cycle < 1000; cycle++) begin
      entered = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        entered &= device_ref_count[c] != ref_start[c];
      end
      if (entered) begin
        break;
      end
      @(posedge clk_mc);
    end
    wait_mc(s.t_rfc + 20);
    begin
      int hits [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        hits[c] = -1;
        fork
          begin
            count_hits_before_precharge(channel, 9, 2000, hits[channel]);
            background_threads--;
          end
        join_none
        background_threads++;
        for (int column = 8; column < 16; column++) begin
          push_request(c, 1'b0, make_address(91, 2, column, 1));
        end
        push_request(c, 1'b0, make_address(92, 2, 0, 1));
      end
      wait_drained(8'hFF, 3000, "hits and a miss to bank 9 after self-refresh");
      wait (background_threads == 0);
      for (int c = 0; c < CHANNELS; c++) begin
        if (hits[c] < s.hit_cap) begin
          fail($sformatf("channel %0d: %0d RD to bank 9 before its PRE for a waiting miss, after a PREA cleared the streak, expected at least %0d",
                         c, hits[c], s.hit_cap));
        end
      end
      note($sformatf("channel 0: %0d RD to bank 9 before its PRE, hit cap %0d", hits[0], s.hit_cap));
    end
    program_settings(default_settings());

    self_refresh_with_refresh_due();
    self_refresh_from_power_down_with_request();
    refresh_spacing_across_gate_closure();
    wake_across_bank_timers();
  endtask

  // Self-refresh requested while the channel winds down with refreshes due.
  // Each channel holds 16 row misses to one bank, reads and writes, which
  // take several refresh intervals of 200 cycles to finish, so refreshes
  // fall in the wind-down. Requests accepted once COMMIT busy reads clear
  // must wait in the top until the REF after the exit, which the
  // self-refresh order monitor checks.
  task automatic self_refresh_with_refresh_due();
    settings_t s;
    longint    ref_before [CHANNELS];
    s = default_settings();
    s.refresh_interval = 200;
    program_settings(s);
    set_shaping(8'hFF, 0, 100);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 16; index++) begin
        push_request(c, index % 2 == 1, make_address(700 + index, 3, c, c % 4));
      end
    end
    for (int cycle = 0; cycle < 400; cycle++) begin
      bit taken;
      taken = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        taken &= request_queue[c].size() == 0 && !presenting[c];
      end
      if (taken) begin
        break;
      end
      @(posedge clk_fab);
    end
    wait_mc(40);
    ahb_write(REG_SELF_REFRESH, 32'hFF);
    ahb_write(REG_COMMIT, 32'hFF);
    wait_commit(8'hFF);
    for (int c = 0; c < CHANNELS; c++) begin
      ref_before[c] = device_ref_count[c];
      late_addresses[c].delete();
      late_window[c] = 1'b1;
      if (outstanding[c].size() < 8) begin
        fail($sformatf("bench: channel %0d finished its row misses before the self-refresh request", c));
      end
      for (int index = 0; index < 8; index++) begin
        push_request(c, index % 2 == 0, make_address(720, 0, index, c % 4));
      end
    end
    wait_self_refresh(8'hFF, 3000, "self-refresh entry with refreshes in the wind-down");
    for (int c = 0; c < CHANNELS; c++) begin
      if (late_addresses[c].size() == 0) begin
        fail($sformatf("bench: channel %0d accepted no request after its self-refresh request had loaded", c));
      end
      if (device_ref_count[c] == ref_before[c]) begin
        fail($sformatf("bench: channel %0d sent no REF between its self-refresh request and the SRE", c));
      end
    end
    wait_mc(50);
    ahb_write(REG_SELF_REFRESH, 32'h00);
    ahb_write(REG_COMMIT, 32'hFF);
    wait_commit(8'hFF);
    wait_drained(8'hFF, 3000, "requests after the self-refresh exit");
    program_settings(default_settings());
  endtask

  // A request offered to a channel in power-down within a few cycles of its
  // self-refresh request. Each round offers channel c its request c + 8 *
  // round + 4 clk_fab cycles after the bench starts the register writes, whose
  // COMMIT ends about 19 cycles after that start, so the rounds sweep the
  // request from 15 cycles before the commit to 16 after it. Whether the
  // request goes before the SRE or waits for the exit, no command may come
  // between the exit and its REF. The sweep must see both outcomes.
  task automatic self_refresh_from_power_down_with_request();
    int served_before = 0;
    int served_after = 0;
    for (int round = 0; round < 4; round++) begin
      longint start;
      longint columns_before [CHANNELS];
      wait_status(0, 8'hFF, 8'hFF, 400, "pwr_idle before the self-refresh request");
      for (int c = 0; c < CHANNELS; c++) begin
        if (!device_in_power_down[c]) begin
          fail($sformatf("bench: channel %0d not in power-down before its self-refresh request", c));
        end
      end
      start = fab_cycle;
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int     channel = c;
        automatic longint target = start + c + 8 * round + 4;
        columns_before[c] = device_rd_count[c] + device_wr_count[c];
        fork
          begin
            while (fab_cycle < target) begin
              @(posedge clk_fab);
            end
            push_request(channel, (channel + round) % 2 == 1, make_address(730 + round, 1, channel, channel % 4));
            background_threads--;
          end
        join_none
        background_threads++;
      end
      wait_fab(12);
      ahb_write(REG_SELF_REFRESH, 32'hFF);
      ahb_write(REG_COMMIT, 32'hFF);
      wait (background_threads == 0);
      wait_self_refresh(8'hFF, 1000, $sformatf("self-refresh entry from power-down with a request, round %0d", round));
      for (int c = 0; c < CHANNELS; c++) begin
        if (device_rd_count[c] + device_wr_count[c] != columns_before[c]) begin
          served_before++;
        end else begin
          served_after++;
        end
      end
      wait_commit(8'hFF);
      wait_mc(20);
      ahb_write(REG_SELF_REFRESH, 32'h00);
      ahb_write(REG_COMMIT, 32'hFF);
      wait_commit(8'hFF);
      wait_drained(8'hFF, 2000, $sformatf("request around a self-refresh request from power-down, round %0d", round));
    end
    note($sformatf("self-refresh from power-down: %0d requests served before the SRE, %0d after the exit", served_before, served_after));
    if (served_before == 0 || served_after == 0) begin
      fail("bench: the sweep of requests around a self-refresh request did not see both outcomes");
    end
  endtask

  task automatic wait_self_refresh(logic [7:0] mask, int limit, string what);
    bit entered;
    for (int cycle = 0; cycle < limit; cycle++) begin
      entered = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        entered &= !mask[c] || device_in_self_refresh[c];
      end
      if (entered) begin
        break;
      end
      @(posedge clk_mc);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      if (mask[c] && !device_in_self_refresh[c]) begin
        fail($sformatf("%s: channel %0d not in self-refresh after %0d clk_mc cycles", what, c, limit));
      end
    end
  endtask

  // REF spacing of idle channels whose regional gates close while tRFC
  // runs: channels 0 to 3 at the reset values, 4 to 7 with tRFC 221. A read
  // sent as a REF is seen keeps the gate open through that REF's tRFC, so the
  // next REF comes on time. The channel is idle from then on, and the REF
  // after that must follow within one interval plus the service time. The
  // service time is taken as tXP plus the largest of tRAS + tRP, tWR + tRP,
  // tRTP + tRP and tRC, plus 6 cycles (45 at the reset values), whatever
  // tRFC is.
  task automatic refresh_spacing_across_gate_closure();
    settings_t s;
    settings_t long_rfc;
    int        bound;
    longint    gaps [CHANNELS];
    s = default_settings();
    long_rfc = s;
    long_rfc.t_rfc = 221;
    program_settings(long_rfc, 8'hF0);
    bound = s.refresh_interval + s.t_xp + max_of(max_of(max_of(s.t_ras, s.t_wr), s.t_rtp) + s.t_rp, s.t_rc) + 6;
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      gaps[c] = -1;
      fork
        begin
          longint refs [$];
          longint seen;
          seen = last_command_cycle[channel][DFI_REF];
          for (int cycle = 0; cycle < 5 * s.refresh_interval && refs.size() < 3; cycle++) begin
            @(negedge clk_mc);
            #0.1;
            if (last_command_cycle[channel][DFI_REF] != seen) begin
              seen = last_command_cycle[channel][DFI_REF];
              refs.push_back(seen);
              if (refs.size() == 1) begin
                push_request(channel, 1'b0, make_address(740, 2, channel, channel % 4));
              end
            end
          end
          if (refs.size() == 3) begin
            gaps[channel] = refs[2] - refs[1];
          end
          background_threads--;
        end
      join_none
      background_threads++;
    end
    wait (background_threads == 0);
    for (int c = 0; c < CHANNELS; c++) begin
      if (gaps[c] < 0) begin
        fail($sformatf("channel %0d sent fewer than 3 REF in %0d cycles", c, 5 * s.refresh_interval));
      end else if (gaps[c] > bound) begin
        fail($sformatf("channel %0d: idle REF %0d cycles after the last with tRFC %0d, bound interval plus service time %0d",
                       c, gaps[c], c < 4 ? s.t_rfc : long_rfc.t_rfc, bound));
      end else begin
        note($sformatf("channel %0d: idle REF %0d cycles after the last with tRFC %0d, bound %0d",
                       c, gaps[c], c < 4 ? s.t_rfc : long_rfc.t_rfc, bound));
      end
    end
    program_settings(s);
  endtask

  // A request that wakes a gated channel while one bank timer of its last
  // access would still run if the gate had frozen it. Each channel opens row
  // 750 of one bank and leaves it open: channels 0 and 1 read with tRAS 110,
  // 2 and 3 read with tRC 127, and 4 to 7 write with tWR 63. pd_idle is 4, so
  // power-down comes some 40 cycles after the access, long before the rule
  // runs out. Once pwr_idle is set the channel waits another 150 cycles, by
  // which time every rule has passed, and a read of row 751 wakes it. Its PRE
  // must come exactly tXP after the power-down exit, its ACT tRP after the PRE
  // and its RD tRCD after the ACT, unless a rule counted from the commands
  // before the gate closed ends later. A gate that froze a running bank timer
  // delays one of them by the frozen remainder.
  task automatic wake_across_bank_timers();
    settings_t s;
    settings_t long_ras;
    settings_t long_rc;
    settings_t long_wr;
    longint    ref_start [CHANNELS];
    longint    exit_cycle [CHANNELS];
    longint    command_cycle [CHANNELS][3];   // PRE, ACT and RD of the waking read
    bit        entered;

    s = default_settings();
    s.pd_idle = 4;
    s.refresh_interval = 2047;
    long_ras = s;
    long_ras.t_ras = 110;
    long_ras.t_rc = 120;
    long_rc = s;
    long_rc.t_rc = 127;
    long_wr = s;
    long_wr.t_wr = 63;
    program_settings(long_ras, 8'h03);
    program_settings(long_rc, 8'h0C);
    program_settings(long_wr, 8'hF0);

    // Start just after a REF, so none falls in the case
    for (int c = 0; c < CHANNELS; c++) begin
      ref_start[c] = device_ref_count[c];
    end
    for (int cycle = 0; cycle < 2500; cycle++) begin
      entered = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        entered &= device_ref_count[c] != ref_start[c];
      end
      if (entered) begin
        break;
      end
      @(posedge clk_mc);
    end
    wait_mc(s.t_rfc + 20);

    // Open the row and let the gate close
    for (int c = 0; c < CHANNELS; c++) begin
      push_request(c, c >= 4, make_address(750, 1, c, c % 4));
    end
    wait_drained(8'hFF, 2000, "access before the gate closes");
    wait_status(0, 8'hFF, 8'hFF, 400, "pwr_idle after an access with a long bank rule");
    wait_mc(150);

    // Wake each channel with a read of another row of the same bank
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      exit_cycle[c] = -1;
      for (int step = 0; step < 3; step++) begin
        command_cycle[c][step] = -1;
      end
      fork
        begin
          int step;
          bit asleep;
          step = 0;
          asleep = 1'b0;
          for (int cycle = 0; cycle < 1000 && step < 3; cycle++) begin
            @(negedge clk_mc);
            if (exit_cycle[channel] < 0) begin
              if (asleep && dfi_cke_n[channel] === 1'b0) begin
                exit_cycle[channel] = mc_cycle;
              end
              asleep = dfi_cke_n[channel] === 1'b1;
            end else if (dfi_cmd[4*channel +: 4] == (step == 0 ? DFI_PRE : step == 1 ? DFI_ACT : DFI_RD)
                         && dfi_bank[4*channel +: 4] == 4'(4 + channel % 4)) begin
              command_cycle[channel][step] = mc_cycle;
              step++;
            end
          end
          background_threads--;
        end
      join_none
      background_threads++;
    end
    begin
      longint access_act [CHANNELS];
      longint access_column [CHANNELS];
      for (int c = 0; c < CHANNELS; c++) begin
        if (!device_in_power_down[c]) begin
          fail($sformatf("bench: channel %0d not in power-down before the read that wakes it", c));
        end
        access_act[c] = last_command_cycle[c][DFI_ACT];
        access_column[c] = last_command_cycle[c][c >= 4 ? DFI_WR : DFI_RD];
        push_request(c, 1'b0, make_address(751, 1, c, c % 4));
      end
      wait (background_threads == 0);
      wait_drained(8'hFF, 2000, "read that wakes the channel");

      for (int c = 0; c < CHANNELS; c++) begin
        settings_t t;
        longint    bound [3];
        string     rule;
        t = c < 2 ? long_ras : c < 4 ? long_rc : long_wr;
        rule = c < 2 ? "tRAS 110" : c < 4 ? "tRC 127" : "tWR 63";
        if (exit_cycle[c] < 0 || command_cycle[c][2] < 0) begin
          fail($sformatf("channel %0d: no power-down exit, PRE, ACT and RD seen for the read that wakes it", c));
          continue;
        end
        bound[0] = max_of(max_of(exit_cycle[c] + t.t_xp, access_act[c] + t.t_ras), access_column[c] + (c >= 4 ? t.t_wr : t.t_rtp));
        bound[1] = max_of(command_cycle[c][0] + t.t_rp, access_act[c] + t.t_rc);
        bound[2] = command_cycle[c][1] + t.t_rcd;
        for (int step = 0; step < 3; step++) begin
          string name;
          name = step == 0 ? "PRE" : step == 1 ? "ACT" : "RD";
          if (command_cycle[c][step] > bound[step]) begin
            fail($sformatf("channel %0d with %s: %s of the waking read %0d cycles after the power-down exit, bound %0d",
                           c, rule, name, command_cycle[c][step] - exit_cycle[c], bound[step] - exit_cycle[c]));
          end
        end
        note($sformatf("channel %0d with %s: PRE %0d, ACT %0d and RD %0d cycles after the power-down exit, tXP %0d",
                       c, rule, command_cycle[c][0] - exit_cycle[c], command_cycle[c][1] - exit_cycle[c],
                       command_cycle[c][2] - exit_cycle[c], t.t_xp));
      end
    end
    program_settings(default_settings());
  endtask

  function automatic int max_of(int a, int b);
    return a > b ? a : b;
  endfunction

  // Counts the RDs to one bank from its next ACT to the PRE after it, as the
  // device models see them, or gives -1 if none comes within limit cycles.
  task automatic count_hits_before_precharge(int c, int bank, int limit, output int hits);
    int  waited;
    bit  opened;
    logic [3:0] command;
    hits = 0;
    opened = 1'b0;
    for (waited = 0; waited < limit; waited++) begin
      @(negedge clk_mc);
      command = dfi_cmd[4*c +: 4];
      if (dfi_bank[4*c +: 4] == 4'(bank)) begin
        if (command == 4'(DFI_ACT)) begin
          opened = 1'b1;
        end else if (opened && command == 4'(DFI_RD)) begin
          hits++;
        end else if (opened && command == 4'(DFI_PRE)) begin
          return;
        end
      end
    end
    hits = -1;
  endtask

  // TEST: CLK_MC RESET ALONE
  task automatic test_reset_mc();
    settings_t   s;
    logic [31:0] data;
    int          error_before [CHANNELS];
    int          open_at_reset;

    watchdog_ns = $realtime + 80000.0;
    s = default_settings();
    s.read_latency = 14;
    s.write_latency = 10;
    s.wrcrc_latency = 12;
    s.dbi_enable = 1'b0;
    s.t_rcd = 12;
    s.t_rp = 11;
    s.t_rfc = 104;
    s.t_xs = 126;
    s.pd_idle = 10;
    s.refresh_interval = 1000;
    s.wm_high = 20;
    program_settings(s);

    // Busy channels 0 to 6; channel 7 idle with its gate closed
    set_shaping(8'h7F, 5, 85);
    random_traffic(8'h7F, 300, 50, 40);
    wait_mc(200);
    wait_status(0, 8'h80, 8'h80, 100, "pwr_idle of the idle channel");
    set_shaping(8'hFF, 0, 85);
    for (int cycle = 0; cycle < 2000; cycle++) begin
      bit busy;
      busy = 1'b1;
      for (int c = 0; c < 7; c++) begin
        busy &= outstanding_reads[c] > 0 && outstanding_writes[c] > 0 && request_queue[c].size() > 0;
      end
      if (busy) begin
        break;
      end
      @(posedge clk_fab);
    end
    open_at_reset = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      error_before[c] = error_responses[c];
      if (c < 7 && (outstanding_reads[c] == 0 || request_queue[c].size() == 0)) begin
        fail($sformatf("channel %0d has no read in flight or no request waiting at the reset", c));
      end
      if (c < 7 && device_open_banks[c] > 0) begin
        open_at_reset++;
      end
    end
    // Reset recovery must close rows that the device still has open, so the
    // case needs them open.
    if (open_at_reset < 4) begin
      fail($sformatf("only %0d busy channels had a row open at the clk_mc reset", open_at_reset));
    end

    // First cycle after the reset: fabric requests held valid from inside the
    // reset, and a register read
    fork
      reset_mc(24);
      begin
        @(negedge rst_mc_n);
        wait_fab(8);
        for (int c = 0; c < CHANNELS; c++) begin
          push_request(c, 1'b0, make_address(6, 2, c, 1));
          push_request(c, 1'b1, make_address(6, 2, c, 1));
          push_request(c, 1'b0, make_address(6, 2, c, 1));
        end
        wait_fab(2);
        if (!request_valid[7]) begin
          fail("bench: no request held valid on the idle channel during clk_mc reset");
        end
      end
      begin
        realtime released_at;
        int      status_reads;
        @(posedge rst_mc_n);
        released_at = $realtime;
        ahb_transfer(1'b0, REG_TIMING0, 32'h0, data, 3'd2, 1'b1);
        if (data !== register_value(s, REG_TIMING0)) begin
          fail($sformatf("TIMING0 reads %08h in the first cycle after clk_mc reset, expected %08h", data, register_value(s, REG_TIMING0)));
        end

        // Reset recovery alone takes t_xs + 2 * (14 + 10 + 12) + t_rp + t_rfc
        // = 126 + 72 + 11 + 104 = 313 clk_mc cycles (391 ns) after the
        // settings arrive, so STATUS ready must read 0 for the first 250 ns.
        status_reads = 0;
        while ($realtime < released_at + 250.0) begin
          ahb_read(REG_STATUS, data);
          status_reads++;
          if (data[23:16] !== 8'h00) begin
            fail($sformatf("STATUS %08h %0.1f ns after clk_mc reset: channel ready during reset recovery",
                           data, $realtime - released_at));
            break;
          end
        end
        if (status_reads < 20) begin
          fail($sformatf("bench: only %0d STATUS reads during reset recovery", status_reads));
        end
      end
    join

    wait_drained(8'hFF, 40000, "traffic across clk_mc reset");
    for (int c = 0; c < 7; c++) begin
      note($sformatf("channel %0d: %0d requests answered with an error after the clk_mc reset", c, error_responses[c] - error_before[c]));
    end
    if (error_responses[0] + error_responses[1] + error_responses[2] + error_responses[3]
        + error_responses[4] + error_responses[5] + error_responses[6] == 0) begin
      fail("no request was answered with an error after a clk_mc reset in mid-traffic");
    end
    wait_commit(8'hFF);
    ahb_expect(REG_COMMIT, 32'h0000_FF00, 32'hFFFF_FFFF, "COMMIT after clk_mc reset");
    wait_status(16, 8'hFF, 8'hFF, 400, "channel ready after clk_mc reset");
    ahb_expect(REG_LATENCY, register_value(s, REG_LATENCY), 32'hFFFF_FFFF, "settings after clk_mc reset");
    ahb_expect(REG_CTRL, register_value(s, REG_CTRL), 32'hFFFF_FFFF, "settings after clk_mc reset");

    // The non-default settings are in force: the device models still use them.
    set_shaping(8'hFF, 10, 90);
    random_traffic(8'hFF, 150, 50, 50);
    wait_drained(8'hFF, 30000, "traffic after clk_mc reset");

    // Read returns with no read outstanding, after a clk_mc reset that left
    // tracker entries unchecked. Each reset falls while 16 reads of every
    // channel are in flight, whose returns come 31 cycles after their RD.
    // After it, one stray return meets each entry of the read list in turn
    // while the channel is idle, and must be ignored. The read list restarts
    // at entry 0 with each reset, so bursts that start at entries 0, 8 and 16
    // leave every entry unchecked once. Power-down and the regional gate are
    // off, so that the partition samples every return.
    begin
      settings_t slow_return;
      longint    rd_start [CHANNELS];
      bit        in_flight;

      slow_return = s;
      slow_return.read_latency = 31;
      slow_return.pd_enable = 1'b0;
      slow_return.gate_enable = 1'b0;
      program_settings(slow_return);
      set_shaping(8'hFF, 0, 100);
      reset_mc(4);
      wait_status(16, 8'hFF, 8'hFF, 400, "channel ready before the stray read returns");
      for (int start = 0; start < 24; start += 8) begin
        for (int c = 0; c < CHANNELS; c++) begin
          for (int index = 0; index < start; index++) begin
            push_request(c, 1'b0, make_address(120, index % 4, index, c % 4));
          end
        end
        wait_drained(8'hFF, 4000, "reads up to the start of the burst");
        for (int c = 0; c < CHANNELS; c++) begin
          rd_start[c] = device_rd_count[c];
          for (int index = 0; index < 16; index++) begin
            push_request(c, 1'b0, make_address(121 + start, index % 4, index, index % 4));
          end
        end
        in_flight = 1'b0;
        for (int cycle = 0; cycle < 400 && !in_flight; cycle++) begin
          @(posedge clk_mc);
          in_flight = 1'b1;
          for (int c = 0; c < CHANNELS; c++) begin
            in_flight &= device_rd_count[c] - rd_start[c] >= 16;
          end
        end
        if (!in_flight) begin
          fail($sformatf("bench: the burst from read list entry %0d did not reach 16 RDs on every channel", start));
        end
        reset_mc(4);
        wait_status(16, 8'hFF, 8'hFF, 400, "channel ready after a reset with reads in flight");
        for (int entry = 0; entry < 24; entry++) begin
          send_stray_reads(8'hFF);
          wait_mc(40);
          for (int c = 0; c < CHANNELS; c++) begin
            if (device_stray_reads_left[c] != 0) begin
              fail($sformatf("bench: channel %0d did not send its stray read return at read list entry %0d", c, entry));
            end
            push_request(c, 1'b0, make_address(125, entry % 4, entry, c % 4));
          end
          wait_drained(8'hFF, 2000, "a read after a stray read return");
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (device_stray_reads[c] != 72) begin
          fail($sformatf("bench: channel %0d sent %0d stray read returns, expected 72", c, device_stray_reads[c]));
        end
      end
      program_settings(s);
    end
  endtask

  // TEST: TIMING ACROSS A CLK_MC RESET
  // clk_mc cycle of each channel's latest DFI command of each code, -1 before
  // the first, sampled at the falling edge as the device models see it.
  longint last_command_cycle [CHANNELS][8];

  initial begin
    for (int c = 0; c < CHANNELS; c++) begin
      for (int code = 0; code < 8; code++) begin
        last_command_cycle[c][code] = -1;
      end
    end
  end

  always @(negedge clk_mc) begin
    for (int c = 0; c < CHANNELS; c++) begin
      if (!$isunknown(dfi_cmd[4*c +: 4]) && dfi_cmd[4*c + 3] == 1'b0) begin
        last_command_cycle[c][dfi_cmd[4*c +: 3]] = mc_cycle;
      end
    end
  end

  function automatic bit sent_within(int c, int code, int cycles);
    return last_command_cycle[c][code] >= 0 && mc_cycle - last_command_cycle[c][code] <= longint'(cycles);
  endfunction

  // The devices keep the timing of the commands sent just before a clk_mc
  // reset. The reset falls in the cycle after a REF of channels 2 and 3,
  // while channels 0 and 1 stream row-miss reads (ACT), 4 and 5 row-hit
  // writes (WR), and 6 and 7 row-miss writes (PRE after WR). tXS and the
  // latencies are at their lowest, so tXS and the latency wait of reset
  // recovery come to 21 cycles, and tRAS, tRC, tRFC and tWR are far longer.
  task automatic test_recovery_timing();
    settings_t   s;
    settings_t   frequent_refresh;
    logic [23:0] before_reset [CHANNELS][$];
    int          streams [CHANNELS];      // 1 row-miss reads, 2 row-hit writes, 3 row-miss writes, 0 none
    int          window;
    bit          ready;
    longint      ref_seen;
    longint      reset_cycle;

    watchdog_ns = $realtime + 60000.0;
    s = default_settings();
    s.t_xs = 1;
    s.read_latency = 2;
    s.write_latency = 6;
    s.wrcrc_latency = 2;
    s.t_ras = 80;
    s.t_rc = 110;
    s.t_rp = 20;
    s.t_wr = 60;
    s.t_rfc = 150;
    s.pd_enable = 1'b0;
    s.refresh_interval = 2047;
    frequent_refresh = s;
    frequent_refresh.refresh_interval = 600;
    program_settings(s, 8'hF3);
    program_settings(frequent_refresh, 8'h0C);

    // Data that must outlive the reset
    set_shaping(8'hFF, 0, 100);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 8; index++) begin
        push_request(c, 1'b1, make_address(50 + c, index % 4, index, (index + c) % 4));
        before_reset[c].push_back(make_address(50 + c, index % 4, index, (index + c) % 4));
      end
    end
    wait_drained(8'hFF, 4000, "writes before the streams");

    // Streams
    streams = '{1, 1, 0, 0, 2, 2, 3, 3};
    for (int index = 0; index < 2000; index++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        case (streams[c])
          1: push_request(c, 1'b0, make_address(100 + index / 16, (index / 4) % 4, index % 64, index % 4));
          2: push_request(c, 1'b1, 24'((70 << 10) + index));
          3: push_request(c, 1'b1, make_address(100 + index / 16, (index / 4) % 4, index % 64, index % 4));
          default: ;
        endcase
        if (index < 24 && streams[c] != 0) begin
          before_reset[c].push_back(request_queue[c][request_queue[c].size() - 1].address);
        end
      end
    end

    // Reset after a REF of channel 2 that finds every stream busy
    window = 16;
    wait_mc(400);
    ready = 1'b0;
    for (int attempt = 0; attempt < 20 && !ready; attempt++) begin
      ref_seen = last_command_cycle[2][DFI_REF];
      do begin
        @(negedge clk_mc);
      end while (last_command_cycle[2][DFI_REF] == ref_seen);
      ready = sent_within(3, DFI_REF, 2);
      for (int c = 0; c < CHANNELS; c++) begin
        case (streams[c])
          1: ready &= sent_within(c, DFI_ACT, window);
          2: ready &= sent_within(c, DFI_WR, window);
          3: ready &= sent_within(c, DFI_PRE, window);
          default: ;
        endcase
      end
    end
    if (!ready) begin
      fail($sformatf("bench: no REF of channel 2 found every stream with its command in the last %0d cycles", window));
    end
    reset_cycle = mc_cycle;
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d at the clk_mc reset: last ACT %0d, WR %0d, PRE %0d, REF %0d cycles before",
                     c, reset_cycle - last_command_cycle[c][DFI_ACT], reset_cycle - last_command_cycle[c][DFI_WR],
                     reset_cycle - last_command_cycle[c][DFI_PRE], reset_cycle - last_command_cycle[c][DFI_REF]));
      request_queue[c].delete();
    end
    reset_mc(4);

    // Recovery, then the data from before the reset and new traffic
    wait_status(16, 8'hFF, 8'hFF, 400, "channel ready after clk_mc reset");
    program_settings(s);
    set_shaping(8'hFF, 5, 90);
    for (int c = 0; c < CHANNELS; c++) begin
      foreach (before_reset[c][index]) begin
        push_request(c, 1'b0, before_reset[c][index]);
      end
    end
    random_traffic(8'hFF, 100, 50, 40);
    wait_drained(8'hFF, 20000, "traffic after a clk_mc reset");

    // A clk_mc reset in the middle of a refresh, just after shorter timings
    // were committed to the idle channels. The refresh PREA of channel 0 has
    // loaded tRP 63 into its bank timers, and tRP 2 is committed before that
    // has run out. Reset recovery runs on the committed timings alone, so on
    // every channel its REF follows its PREA by exactly tRP.
    begin
      settings_t short_rules;
      settings_t long_precharge;
      longint    prea_seen;
      longint    recovery_prea [CHANNELS];
      longint    recovery_ref [CHANNELS];

      short_rules = default_settings();
      short_rules.t_rcd = 4;
      short_rules.t_rp = 2;
      short_rules.t_ras = 6;
      short_rules.t_rc = 8;
      short_rules.t_faw = 4;
      short_rules.t_rtp = 2;
      short_rules.t_wtrl = 3;
      short_rules.t_wtrs = 2;
      short_rules.t_rtw = 2;
      short_rules.t_wr = 4;
      short_rules.t_rfc = 8;
      short_rules.t_xp = 2;
      short_rules.t_xs = 1;
      short_rules.read_latency = 2;
      short_rules.write_latency = 6;
      short_rules.wrcrc_latency = 2;
      short_rules.pd_enable = 1'b0;
      short_rules.gate_enable = 1'b0;
      short_rules.refresh_interval = 300;
      long_precharge = short_rules;
      long_precharge.t_rp = 63;
      program_settings(long_precharge);
      foreach (SETTINGS_REGISTERS[index]) begin
        ahb_write(SETTINGS_REGISTERS[index], register_value(short_rules, SETTINGS_REGISTERS[index]));
      end
      prea_seen = last_command_cycle[0][DFI_PREA];
      do begin
        @(negedge clk_mc);
      end while (last_command_cycle[0][DFI_PREA] == prea_seen);
      ahb_write(REG_COMMIT, 32'hFF);
      set_device_settings(short_rules, 8'hFF);
      wait_mc(4);
      reset_mc(4);
      for (int c = 0; c < CHANNELS; c++) begin
        recovery_prea[c] = -1;
        recovery_ref[c] = -1;
      end
      for (int cycle = 0; cycle < 600; cycle++) begin
        @(negedge clk_mc);
        for (int c = 0; c < CHANNELS; c++) begin
          if (recovery_prea[c] < 0 && dfi_cmd[4*c +: 4] == 4'(DFI_PREA)) begin
            recovery_prea[c] = mc_cycle;
          end else if (recovery_prea[c] >= 0 && recovery_ref[c] < 0 && dfi_cmd[4*c +: 4] == 4'(DFI_REF)) begin
            recovery_ref[c] = mc_cycle;
          end
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (recovery_prea[c] < 0 || recovery_ref[c] < 0 || recovery_ref[c] - recovery_prea[c] != longint'(short_rules.t_rp)) begin
          fail($sformatf("channel %0d: reset recovery sent REF %0d cycles after its PREA, expected tRP %0d",
                         c, recovery_ref[c] - recovery_prea[c], short_rules.t_rp));
        end
      end
      note($sformatf("channel 0: reset recovery sent REF %0d cycles after its PREA", recovery_ref[0] - recovery_prea[0]));
      wait_status(16, 8'hFF, 8'hFF, 400, "channel ready after a reset in a refresh");
      program_settings(default_settings());
      random_traffic(8'hFF, 40, 50, 40);
      wait_drained(8'hFF, 10000, "traffic after a reset in a refresh");
    end
  endtask

  // TEST: CLK_FAB RESET ALONE
  // Asserts rst_fab_n between clk_fab edges. Unanswered requests lose their
  // responses, and their tags stay unused for the rest of the run.
  task automatic assert_fab_reset();
    @(posedge clk_fab);
    #0.27;
    rst_fab_n = 1'b0;
    #0;
    for (int c = 0; c < CHANNELS; c++) begin
      int write_ids [$];
      int read_ids [$];
      foreach (outstanding[c][tag]) begin
        if (outstanding[c][tag].write) begin
          write_ids.push_back(outstanding[c][tag].model_id);
          outstanding_writes[c]--;
        end else begin
          read_ids.push_back(outstanding[c][tag].model_id);
          outstanding_reads[c]--;
        end
        tag_dead[c][tag] = 1'b1;
        tag_busy[c][tag] = 1'b0;
      end
      outstanding[c].delete();
      model[c].drop_outstanding(write_ids, read_ids);
    end
  endtask

  task automatic test_reset_fab();
    settings_t   s;
    logic [31:0] data;
    longint      ref_start [CHANNELS];
    int          hold_cycles;

    watchdog_ns = $realtime + 80000.0;
    s = default_settings();
    s.read_latency = 13;
    s.write_latency = 9;
    s.wrcrc_latency = 11;
    s.t_rcd = 11;
    s.t_rfc = 100;
    s.pd_idle = 10;
    s.refresh_interval = 250;
    program_settings(s);

    set_shaping(8'hFF, 5, 60);
    random_traffic(8'hFF, 400, 50, 40);
    wait_mc(600);

    // Reset: unanswered requests lose their responses.
    assert_fab_reset();
    for (int c = 0; c < CHANNELS; c++) begin
      ref_start[c] = device_ref_count[c];
    end
    // Longer than eight postponed intervals, so the device model also checks
    // that refresh kept going.
    hold_cycles = 2600;
    wait_fab(hold_cycles);
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_ref_count[c] == ref_start[c]) begin
        fail($sformatf("channel %0d issued %0d REF during %0d clk_fab cycles of clk_fab reset", c, device_ref_count[c] - ref_start[c], hold_cycles));
      end
    end

    // First cycle after the reset: requests stay valid, and a register read
    #0.41;
    rst_fab_n = 1'b1;
    ahb_transfer(1'b0, REG_CTRL, 32'h0, data, 3'd2, 1'b1);
    if (data !== register_value(default_settings(), REG_CTRL)) begin
      fail($sformatf("CTRL reads %08h in the first cycle after clk_fab reset, expected its reset value %08h",
                     data, register_value(default_settings(), REG_CTRL)));
    end
    ahb_expect(REG_TIMING0, register_value(default_settings(), REG_TIMING0), 32'hFFFF_FFFF, "TIMING0 after clk_fab reset");
    ahb_expect(REG_LATENCY, register_value(default_settings(), REG_LATENCY), 32'hFFFF_FFFF, "LATENCY after clk_fab reset");
    wait_commit(8'hFF);
    ahb_expect(REG_COMMIT, 32'h0, 32'h0000_FF00, "COMMIT loaded after clk_fab reset");

    // Traffic goes on with the settings the channels kept.
    wait_drained(8'hFF, 40000, "traffic across clk_fab reset");
    random_traffic(8'hFF, 120, 50, 50);
    wait_drained(8'hFF, 30000, "traffic after clk_fab reset");

    // A new commit loads every channel again.
    program_settings(default_settings());
    ahb_expect(REG_COMMIT, 32'h0000_FF00, 32'hFFFF_FFFF, "COMMIT after a new commit");
    random_traffic(8'hFF, 60, 50, 50);
    wait_drained(8'hFF, 20000, "traffic after the new commit");

    // A short reset while the channels hold many entries. Reads to new rows
    // of one bank at tRC 127 keep the queue full for thousands of cycles, so
    // most of the entries handed out before the reset are still held when the
    // free lists are rebuilt. All 64 entries of each kind are then requested
    // again at once. An entry reported free while still held would answer a
    // new read with the data of the old one, or answer a request twice.
    begin
      settings_t slow;
      // Requests dropped by the first reset have long finished in the
      // channels, so their tags may serve again.
      for (int c = 0; c < CHANNELS; c++) begin
        for (int t = 0; t < TAGS; t++) begin
          tag_dead[c][t] = 1'b0;
        end
      end
      slow = default_settings();
      slow.t_ras = 120;
      slow.t_rc = 127;
      program_settings(slow);
      set_shaping(8'hFF, 0, 100);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int index = 0; index < 16; index++) begin
          push_request(c, 1'b0, make_address(200 + index, 2, index, 1));
          push_request(c, 1'b1, make_address(300 + index, 2, index, 1));
        end
      end
      wait_mc(300);
      for (int c = 0; c < CHANNELS; c++) begin
        if (outstanding_reads[c] < 8 || request_queue[c].size() != 0) begin
          fail($sformatf("bench: channel %0d holds only %0d reads before the short clk_fab reset", c, outstanding_reads[c]));
        end
      end
      assert_fab_reset();
      wait_fab(6);
      #0.41;
      rst_fab_n = 1'b1;
      for (int c = 0; c < CHANNELS; c++) begin
        for (int index = 0; index < ENTRIES; index++) begin
          push_request(c, 1'b0, make_address(400, (index / 4) % 4, index, index % 4));
          push_request(c, 1'b1, make_address(401, (index / 4) % 4, index, index % 4));
        end
        for (int index = 0; index < ENTRIES; index++) begin
          push_request(c, 1'b0, make_address(401, (index / 4) % 4, index, index % 4));
        end
      end
      wait_drained(8'hFF, 40000, "all entries requested after a short clk_fab reset");
      program_settings(default_settings());
    end

    // A short reset in a stream of row-hit writes, which release an entry in
    // almost every cycle, so the rebuild walk meets write releases while it
    // reports free read entries. The stream goes on after the reset and is
    // read back.
    for (int c = 0; c < CHANNELS; c++) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_dead[c][t] = 1'b0;
      end
    end
    set_shaping(8'hFF, 0, 100);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 240; index++) begin
        push_request(c, 1'b1, 24'((500 << 10) + index));
      end
    end
    wait_mc(150);
    assert_fab_reset();
    wait_fab(6);
    #0.41;
    rst_fab_n = 1'b1;
    wait_drained(8'hFF, 20000, "write stream across a short clk_fab reset");
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 240; index++) begin
        push_request(c, 1'b0, 24'((500 << 10) + index));
      end
    end
    wait_drained(8'hFF, 20000, "reads of the write stream across a short clk_fab reset");
    expect_all_entries("the write stream across a short clk_fab reset");

    // The same with a stream of row-hit reads, so that a walk also meets read
    // releases. The long read latency spreads them over the walk.
    begin
      settings_t late_reads;
      late_reads = default_settings();
      late_reads.read_latency = 31;
      program_settings(late_reads);
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int t = 0; t < TAGS; t++) begin
        tag_dead[c][t] = 1'b0;
      end
      for (int index = 0; index < 240; index++) begin
        push_request(c, 1'b0, 24'((500 << 10) + index));
      end
    end
    wait_mc(150);
    assert_fab_reset();
    wait_fab(6);
    #0.41;
    rst_fab_n = 1'b1;
    wait_drained(8'hFF, 20000, "read stream across a short clk_fab reset");
    expect_all_entries("the read stream across a short clk_fab reset");
    program_settings(default_settings());
  endtask

  // Every entry of each kind must be free after a rebuild whose walk met a
  // release in almost every cycle. With responses held back, all 64 entries
  // of one kind are handed out at once.
  task automatic expect_all_entries(string what);
    for (int kind = 0; kind < 2; kind++) begin
      set_shaping(8'hFF, 0, 0);
      for (int c = 0; c < CHANNELS; c++) begin
        for (int index = 0; index < ENTRIES; index++) begin
          push_request(c, kind == 1, 24'((600 << 10) + index));
        end
      end
      wait_fab(1500);
      for (int c = 0; c < CHANNELS; c++) begin
        int held;
        held = (kind == 1) ? outstanding_writes[c] : outstanding_reads[c];
        if (held != ENTRIES) begin
          fail($sformatf("channel %0d handed out %0d of its %0d %s entries with responses held, after %s",
                         c, held, ENTRIES, kind_name(kind == 1), what));
        end
      end
      set_shaping(8'hFF, 0, 100);
      wait_drained(8'hFF, 20000, "all entries of one kind after a clk_fab reset");
    end
  endtask

  // HIT CAP
  // Follows one channel's commands until the case's requests have all had
  // their column command, and checks the hit cap against them. The streak of
  // a bank counts its consecutive column commands while another request of
  // the case waits (a miss, or a hit in another bank). It ends with a column
  // command to another bank or a PRE or PREA, and restarts when nothing else
  // waits. At most cap column commands may go in a streak, and a PRE may go
  // to a bank whose streak is below the cap only when no request of the case
  // hits its open row. The case's requests must all be queued in the channel
  // before the first PRE that could break the rule.
  function automatic string hit_cap_case(int cap, bit two_banks);
    if (two_banks) begin
      return $sformatf("hit cap %0d, hits to two banks of one group", cap);
    end
    return $sformatf("hit cap %0d, a miss behind a hit stream to one bank", cap);
  endfunction

  // One of the simulators shares a string local between concurrent calls of
  // a task that waits, so the case name is formed only in each message.
  task automatic watch_hit_cap(int c, int cap, bit two_banks, logic [23:0] addresses [$], int limit);
    logic [23:0] pending [$];
    int          rows [16];
    int          streak_bank;
    int          streak;
    int          reported;
    int          waited;
    logic [3:0]  command;
    logic [3:0]  bank;
    pending = addresses;
    for (int b = 0; b < 16; b++) begin
      rows[b] = -1;
    end
    streak_bank = -1;
    streak = 0;
    reported = 0;
    for (waited = 0; waited < limit && pending.size() > 0; waited++) begin
      @(negedge clk_mc);
      command = dfi_cmd[4*c +: 4];
      bank = dfi_bank[4*c +: 4];
      if ($isunknown(command)) begin
        continue;
      end
      case (command)
        4'(DFI_ACT): begin
          rows[bank] = int'(dfi_row[14*c +: 14]);
        end
        4'(DFI_PRE): begin
          int hits;
          hits = 0;
          foreach (pending[index]) begin
            if (mc_reference_model::bank_of(pending[index]) == int'(bank)
                && mc_reference_model::row_of(pending[index]) == rows[bank]) begin
              hits++;
            end
          end
          if (hits > 0 && !(streak_bank == int'(bank) && streak >= cap) && reported < 3) begin
            fail($sformatf("%s: channel %0d precharged bank %0d with its streak at %0d, below the cap, while %0d reads hit its open row",
                           hit_cap_case(cap, two_banks), c, bank, streak_bank == int'(bank) ? streak : 0, hits));
            reported++;
          end
          rows[bank] = -1;
          if (streak_bank == int'(bank)) begin
            streak = 0;
          end
        end
        4'(DFI_PREA): begin
          for (int b = 0; b < 16; b++) begin
            rows[b] = -1;
          end
          streak = 0;
        end
        4'(DFI_RD), 4'(DFI_WR): begin
          logic [23:0] address;
          bit          others;
          int          served;
          address = {rows[bank][13:0], bank[3:2], dfi_column[6*c +: 6], bank[1:0]};
          others = 1'b0;
          served = -1;
          foreach (pending[index]) begin
            if (pending[index] == address && served < 0) begin
              served = index;
            end else if (mc_reference_model::bank_of(pending[index]) != int'(bank)
                         || mc_reference_model::row_of(pending[index]) != rows[bank]) begin
              others = 1'b1;
            end
          end
          if (!others) begin
            streak = 0;
          end else if (streak_bank == int'(bank)) begin
            streak++;
          end else begin
            streak = 1;
          end
          streak_bank = bank;
          if (others && streak > cap && reported < 3) begin
            fail($sformatf("%s: channel %0d sent column command %0d in a row to bank %0d while another request waited",
                           hit_cap_case(cap, two_banks), c, streak, bank));
            reported++;
          end
          if (served >= 0) begin
            pending.delete(served);
          end
        end
        default: ;
      endcase
    end
    if (pending.size() > 0) begin
      fail($sformatf("%s: channel %0d left %0d requests of the case without a column command after %0d cycles",
                     hit_cap_case(cap, two_banks), c, pending.size(), limit));
    end
  endtask

  // Hit caps 1 to 9 with tRAS 3, so only tRTP holds a PRE. In the first
  // case, bank 5 (group 1) gets a read of row R, a read of row R + 1 and 40
  // reads of row R. In the second, tRCD is long enough that every request is
  // queued before the first RD, and banks 4 and 8 of group 0 get a read each
  // of rows R and S, a miss each behind them, cap + 2 more hits to row R and
  // then 3 to row S. Once bank 4 reaches the cap, a hit to bank 8 lifts it,
  // and bank 4 must not be precharged while its hits wait. Channel c runs cap
  // c + 1 in the first round and cap 9 - c in the second.
  task automatic hit_cap_cases();
    settings_t s;
    s = default_settings();
    s.t_ras = 3;
    for (int part = 0; part < 2; part++) begin
      if (part == 1) begin
        s.t_rcd = 40;
      end
      program_settings(s);
      set_shaping(8'hFF, 0, 100);
      for (int round = 0; round < 2; round++) begin
        int          caps [CHANNELS];
        logic [23:0] addresses [CHANNELS][$];
        for (int c = 0; c < CHANNELS; c++) begin
          caps[c] = round == 0 ? c + 1 : 9 - c;
          s.hit_cap = caps[c];
          ahb_write(REG_RETRY, register_value(s, REG_RETRY));
          ahb_write(REG_COMMIT, 32'(1 << c));
          wait_commit(8'(1 << c));
        end
        for (int c = 0; c < CHANNELS; c++) begin
          int row;
          row = 800 + 8 * round + 4 * part;
          if (part == 0) begin
            addresses[c].push_back(make_address(row, 1, 0, 1));
            addresses[c].push_back(make_address(row + 1, 1, 0, 1));
            for (int column = 1; column <= 40; column++) begin
              addresses[c].push_back(make_address(row, 1, column, 1));
            end
          end else begin
            addresses[c].push_back(make_address(row, 1, 0, 0));
            addresses[c].push_back(make_address(row + 2, 2, 0, 0));
            addresses[c].push_back(make_address(row + 1, 1, 0, 0));
            addresses[c].push_back(make_address(row + 3, 2, 0, 0));
            for (int column = 1; column <= caps[c] + 2; column++) begin
              addresses[c].push_back(make_address(row, 1, column, 0));
            end
            for (int column = 1; column <= 3; column++) begin
              addresses[c].push_back(make_address(row + 2, 2, column, 0));
            end
          end
          foreach (addresses[c][index]) begin
            push_request(c, 1'b0, addresses[c][index]);
          end
        end
        for (int c = 0; c < CHANNELS; c++) begin
          automatic int channel = c;
          fork
            begin
              watch_hit_cap(channel, caps[channel], part == 1, addresses[channel], 1000);
              background_threads--;
            end
          join_none
          background_threads++;
        end
        wait (background_threads == 0);
        wait_drained(8'hFF, 2000, "hit cap cases");
      end
    end
    program_settings(default_settings());
  endtask

  // HIT CAP ACROSS WRITE REPLAYS
  // Follows one channel's commands as watch_hit_cap does, for a case of
  // writes of which some fail their CRC. A column command that serves no
  // request of the case still waiting is a replay. It counts in the streak of
  // its bank like any column command, but the pick sends a replay ahead of the
  // cap, so only a queued request's column command must stay within the cap.
  // Each replay made while another request waited is also sorted by where it
  // fell: below the cap in a streak of its own bank, at or past the cap in
  // that streak, or after a streak of another bank with the next column
  // command going to the replay's bank.
  task automatic watch_replay_streak(int c, int cap, logic [23:0] addresses [$], int limit,
                                     output int below_cap, output int past_cap, output int other_bank);
    logic [23:0] pending [$];
    int          rows [16];
    int          streak_bank;
    int          streak;
    int          replay_bank;
    int          reported;
    int          waited;
    logic [3:0]  command;
    logic [3:0]  bank;
    pending = addresses;
    for (int b = 0; b < 16; b++) begin
      rows[b] = -1;
    end
    streak_bank = -1;
    streak = 0;
    replay_bank = -1;
    reported = 0;
    below_cap = 0;
    past_cap = 0;
    other_bank = 0;
    for (waited = 0; waited < limit && pending.size() > 0; waited++) begin
      @(negedge clk_mc);
      command = dfi_cmd[4*c +: 4];
      bank = dfi_bank[4*c +: 4];
      if ($isunknown(command)) begin
        continue;
      end
      case (command)
        4'(DFI_ACT): begin
          rows[bank] = int'(dfi_row[14*c +: 14]);
        end
        4'(DFI_PRE): begin
          int hits;
          hits = 0;
          foreach (pending[index]) begin
            if (mc_reference_model::bank_of(pending[index]) == int'(bank)
                && mc_reference_model::row_of(pending[index]) == rows[bank]) begin
              hits++;
            end
          end
          if (hits > 0 && !(streak_bank == int'(bank) && streak >= cap) && reported < 3) begin
            fail($sformatf("replays in write streams, hit cap %0d: channel %0d precharged bank %0d with its streak at %0d, below the cap, while %0d writes hit its open row",
                           cap, c, bank, streak_bank == int'(bank) ? streak : 0, hits));
            reported++;
          end
          rows[bank] = -1;
          if (streak_bank == int'(bank)) begin
            streak = 0;
          end
        end
        4'(DFI_PREA): begin
          for (int b = 0; b < 16; b++) begin
            rows[b] = -1;
          end
          streak = 0;
        end
        4'(DFI_RD), 4'(DFI_WR): begin
          logic [23:0] address;
          bit          others;
          int          served;
          address = {rows[bank][13:0], bank[3:2], dfi_column[6*c +: 6], bank[1:0]};
          others = 1'b0;
          served = -1;
          foreach (pending[index]) begin
            if (pending[index] == address && served < 0) begin
              served = index;
            end else if (mc_reference_model::bank_of(pending[index]) != int'(bank)
                         || mc_reference_model::row_of(pending[index]) != rows[bank]) begin
              others = 1'b1;
            end
          end
          if (replay_bank >= 0 && replay_bank == int'(bank) && served >= 0) begin
            other_bank++;
          end
          replay_bank = -1;
          if (served < 0 && others && streak > 0) begin
            if (streak_bank != int'(bank)) begin
              replay_bank = bank;
            end else if (streak < cap) begin
              below_cap++;
            end else begin
              past_cap++;
            end
          end
          if (!others) begin
            streak = 0;
          end else if (streak_bank == int'(bank)) begin
            streak++;
          end else begin
            streak = 1;
          end
          streak_bank = bank;
          if (served >= 0 && others && streak > cap && reported < 3) begin
            fail($sformatf("replays in write streams, hit cap %0d: channel %0d sent column command %0d in a row to bank %0d while another request waited",
                           cap, c, streak, bank));
            reported++;
          end
          if (served >= 0) begin
            pending.delete(served);
          end
        end
        default: ;
      endcase
    end
    if (pending.size() > 0) begin
      fail($sformatf("replays in write streams, hit cap %0d: channel %0d left %0d writes of the case without a column command after %0d cycles",
                     cap, c, pending.size(), limit));
    end
  endtask

  // Write streams with one failed write CRC each, at the reset latencies, so
  // a replay reaches the pick about 22 cycles after its WR. In the first four
  // rounds a failing write to bank 5 leads a write to another row of bank 5
  // and 30 writes to its own row. The replay then falls in the stream's own
  // streak, below the cap at cap 16 and past it at cap 8 or less (caps 16 - c,
  // 4 + c, 16 and 8 on channel c). In the last eight rounds the failing write
  // goes to bank 9 and is followed by k writes to bank 5 of the same group, 18
  // writes to the failed write's row and one to another row of bank 9, at cap
  // 16. With k from 7 to 10, the replay falls in the streak of bank 9 for a
  // small k, and for one k it goes right after the last write to bank 5, so
  // the hits to bank 9 after it start a new streak. Each kind is aimed at
  // twice or more on every channel and a refresh can spoil one round, so one
  // of each kind is required.
  task automatic replays_in_hit_streaks();
    settings_t s;
    int        below_cap [CHANNELS];
    int        past_cap [CHANNELS];
    int        other_bank [CHANNELS];
    s = default_settings();
    set_shaping(8'hFF, 0, 100);
    for (int c = 0; c < CHANNELS; c++) begin
      below_cap[c] = 0;
      past_cap[c] = 0;
      other_bank[c] = 0;
    end
    for (int round = 0; round < 12; round++) begin
      int          caps [CHANNELS];
      logic [23:0] addresses [CHANNELS][$];
      for (int c = 0; c < CHANNELS; c++) begin
        caps[c] = round == 0 ? 16 - c : round == 1 ? 4 + c : round == 3 ? 8 : 16;
        s.hit_cap = caps[c];
        ahb_write(REG_RETRY, register_value(s, REG_RETRY));
        ahb_write(REG_COMMIT, 32'(1 << c));
        wait_commit(8'(1 << c));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        int row;
        row = 900 + 4 * round;
        if (round < 4) begin
          addresses[c].push_back(make_address(row, 1, 0, 1));
          addresses[c].push_back(make_address(row + 1, 1, 0, 1));
          for (int column = 1; column <= 30; column++) begin
            addresses[c].push_back(make_address(row, 1, column, 1));
          end
        end else begin
          int stream;
          stream = 7 + (round + c) % 4;
          addresses[c].push_back(make_address(row, 2, 0, 1));
          for (int column = 0; column < stream; column++) begin
            addresses[c].push_back(make_address(row + 2, 1, column, 1));
          end
          for (int column = 1; column <= 18; column++) begin
            addresses[c].push_back(make_address(row, 2, column, 1));
          end
          addresses[c].push_back(make_address(row + 1, 2, 0, 1));
        end
        inject_errors(c, 0, 1);
        foreach (addresses[c][index]) begin
          push_request(c, 1'b1, addresses[c][index]);
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        fork
          begin
            int below;
            int past;
            int other;
            watch_replay_streak(channel, caps[channel], addresses[channel], 1000, below, past, other);
            below_cap[channel] += below;
            past_cap[channel] += past;
            other_bank[channel] += other;
            background_threads--;
          end
        join_none
        background_threads++;
      end
      wait (background_threads == 0);
      wait_drained(8'hFF, 2000, "write streams with a failed write CRC");
      for (int c = 0; c < CHANNELS; c++) begin
        if (device_wr_errors_left[c] != 0) begin
          fail($sformatf("channel %0d: write CRC error injected for a replay in a write stream not consumed", c));
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d: write replays in streams, %0d below the cap in their bank's streak, %0d at or past it, %0d after another bank's streak",
                     c, below_cap[c], past_cap[c], other_bank[c]));
      if (below_cap[c] == 0 || past_cap[c] == 0 || other_bank[c] == 0) begin
        fail($sformatf("bench: channel %0d missed a kind of write replay in the streams (%0d below the cap, %0d past it, %0d after another bank)",
                       c, below_cap[c], past_cap[c], other_bank[c]));
      end
    end
    program_settings(default_settings());
  endtask

  // tRAS of 0, 1 and 2 (channels 0, 3 and 6, then 1, 4 and 7, then 2 and 5),
  // with two reads and then two writes to two rows of one bank. Both must be
  // answered, the older one's column command first. A livelock is ended by
  // committing the reset values again, so the run can finish.
  task automatic short_tras_cases();
    settings_t s;
    logic [7:0] masks [3];
    masks = '{8'h49, 8'h92, 8'h24};
    s = default_settings();
    for (int t_ras = 0; t_ras < 3; t_ras++) begin
      s.t_ras = t_ras;
      program_settings(s, masks[t_ras]);
    end
    set_shaping(8'hFF, 0, 100);
    latency_limit = 400;
    for (int kind = 0; kind < 2; kind++) begin
      int failures_before;
      failures_before = failures;
      for (int c = 0; c < CHANNELS; c++) begin
        push_request(c, kind == 1, 24'h001400);
        push_request(c, kind == 1, 24'h003404);
      end
      wait_drained(8'hFF, 1500, $sformatf("tRAS 0 to 2, two %ss to two rows of one bank", kind_name(kind == 1)));
      if (failures != failures_before) begin
        for (int c = 0; c < CHANNELS; c++) begin
          foreach (outstanding[c][tag]) begin
            outstanding[c][tag].latency_limit = 0;
          end
        end
        program_settings(default_settings());
        wait_drained(8'hFF, 3000, "requests after tRAS was set back");
        program_settings(s, 8'h49);
        program_settings(s, 8'h92);
        program_settings(s, 8'h24);
      end
    end
    latency_limit = liveness_limit;
    program_settings(default_settings());
  endtask

  // TEST: SCHEDULER MODES
  task automatic lone_pairs(string what);
    latency_limit = 500;
    for (int c = 0; c < CHANNELS; c++) begin
      push_request(c, c % 2 == 0, make_address(9, 1, 3, c % 4));
      push_request(c, c % 2 != 0, make_address(9, 1, 3, c % 4));
    end
    wait_drained(8'hFF, 3000, what);
    for (int c = 0; c < CHANNELS; c++) begin
      push_request(c, c % 2 != 0, make_address(10, 2, 4, c % 4));
      push_request(c, c % 2 == 0, make_address(10, 2, 4, c % 4));
    end
    wait_drained(8'hFF, 3000, what);
    latency_limit = liveness_limit;
  endtask

  task automatic test_modes();
    settings_t s;
    longint    writes_done_at;
    longint    reads_left;

    watchdog_ns = $realtime + 80000.0;
    set_shaping(8'hFF, 0, 100);

    // A lone write whose CRC fails, with no read after it: the drain ends when
    // the write issues, and the replay must still bring the channel back to
    // write drain although no read ever starts read mode.
    latency_limit = 500;
    for (int c = 0; c < CHANNELS; c++) begin
      inject_errors(c, 0, 1);
      push_request(c, 1'b1, make_address(14, 2, 5, c % 4));
    end
    wait_drained(8'hFF, 2000, "lone write with a failed CRC and no read");
    latency_limit = liveness_limit;
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_wr_errors_left[c] != 0) begin
        fail($sformatf("channel %0d: the lone write's injected CRC error was not consumed", c));
      end
    end

    // R1: a lone write then a read of its address, and the reverse. The age
    // limit is at its maximum so that only the no-eligible-read rule can
    // start the drain in time.
    s = default_settings();
    s.write_age = 255;
    program_settings(s);
    lone_pairs("lone write and read of one address");

    // Watermarks at zero
    s.wm_high = 0;
    s.wm_low = 0;
    program_settings(s);
    lone_pairs("lone pairs with watermarks at 0");
    set_shaping(8'hFF, 10, 90);
    random_traffic(8'hFF, 120, 50, 40);
    wait_drained(8'hFF, 20000, "traffic with watermarks at 0");

    // Watermarks at their maximum, above the queue depth
    s.wm_high = 63;
    s.wm_low = 63;
    program_settings(s);
    set_shaping(8'hFF, 0, 100);
    lone_pairs("lone pairs with watermarks at 63");
    set_shaping(8'hFF, 10, 90);
    random_traffic(8'hFF, 120, 60, 40);
    wait_drained(8'hFF, 20000, "traffic with watermarks at 63");

    // Queued writes get their batch while a row-hit read stream runs.
    program_settings(default_settings());
    set_shaping(8'hFF, 0, 100);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 1200; index++) begin
        if (index >= 200 && index < 204) begin
          push_request(c, 1'b1, make_address(40, 3, index - 200, c % 4));
        end else begin
          push_request(c, 1'b0, 24'((20 << 10) + index));
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      fork
        begin
          longint writes_target;
          writes_target = accepted_writes[channel] + 4;
          while (accepted_writes[channel] != writes_target || outstanding_writes[channel] != 0) begin
            @(posedge clk_fab);
          end
          if (request_queue[channel].size() < 300) begin
            fail($sformatf("channel %0d: the four writes finished only with %0d reads left in the stream",
                           channel, request_queue[channel].size()));
          end
          background_threads--;
        end
      join_none
      background_threads++;
    end
    wait_drained(8'hFF, 30000, "read stream with queued writes");
    wait (background_threads == 0);

    // The same with twelve row-hit writes against a high watermark of 8 and the
    // write age at its maximum, so only the watermark can start the drain while
    // the reads stream and hold the mode under the turnaround timers. The low
    // watermark of 0 lets the drain serve all twelve.
    s = default_settings();
    s.wm_high = 8;
    s.wm_low = 0;
    s.write_age = 255;
    program_settings(s);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 1200; index++) begin
        if (index >= 200 && index < 212) begin
          push_request(c, 1'b1, make_address(41, 3, index - 200, c % 4));
        end else begin
          push_request(c, 1'b0, 24'((22 << 10) + index));
        end
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      fork
        begin
          longint writes_target;
          writes_target = accepted_writes[channel] + 12;
          while (accepted_writes[channel] != writes_target || outstanding_writes[channel] != 0) begin
            @(posedge clk_fab);
          end
          if (request_queue[channel].size() < 300) begin
            fail($sformatf("channel %0d: twelve writes at the high watermark finished only with %0d reads left in the stream",
                           channel, request_queue[channel].size()));
          end
          background_threads--;
        end
      join_none
      background_threads++;
    end
    wait_drained(8'hFF, 30000, "read stream with writes at the high watermark");
    wait (background_threads == 0);

    // A read behind a steady stream of writes. The drain ends once the read
    // has waited write_age units of 4 cycles and the write batch minimum is
    // met. The bound in clk_mc cycles adds: 4 * (write_age + 1) = 132, twice
    // the largest batch K = 4 * (8 + 12) = 80 column commands (160), tWTRL 14,
    // a row miss for the read (tRAS 23, tRP 10, tRCD 10), the read latency 12
    // and one refresh service (about 45 + tRFC 96), 505 cycles or 632 clk_fab
    // cycles. The command FIFO, the queue ahead of the read and the return add
    // 170 clk_fab cycles, so 800 in all.
    s = default_settings();
    s.wm_high = 16;
    s.wm_low = 4;
    s.write_age = 32;
    program_settings(s);
    for (int c = 0; c < CHANNELS; c++) begin
      for (int index = 0; index < 40; index++) begin
        push_request(c, 1'b1, 24'((44 << 10) + index));
      end
      push_request(c, 1'b0, make_address(60, 1, 9, (c + 1) % 4));
      for (int index = 40; index < 1800; index++) begin
        push_request(c, 1'b1, 24'((44 << 10) + index));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      max_read_latency[c] = 0;
    end
    read_latency_limit = 800;
    wait_drained(8'hFF, 30000, "a read behind a steady write stream");
    read_latency_limit = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      note($sformatf("channel %0d: read behind the write stream answered after %0d clk_fab cycles, bound 800", c, max_read_latency[c]));
    end
    program_settings(default_settings());

    // A write with a failed CRC, then enough reads of its address to fill the queue
    latency_limit = 4000;
    for (int c = 0; c < CHANNELS; c++) begin
      inject_errors(c, 0, 1 + c % 3);
      push_request(c, 1'b1, make_address(12, 1, 7, c % 4));
      for (int index = 0; index < 48; index++) begin
        push_request(c, 1'b0, make_address(12, 1, 7, c % 4));
      end
    end
    wait_drained(8'hFF, 8000, "reads behind a replayed write");
    latency_limit = liveness_limit;
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_wr_errors_left[c] != 0) begin
        fail($sformatf("channel %0d: injected write CRC error not consumed", c));
      end
    end

    // A read enters the queue behind a write to its address while the write
    // can't issue in read mode, and the read takes a lower queue slot than
    // the write. Slow row timing fixes the order of events. A read opens row P
    // of bank 0, whose tRAS then holds back reads R0 to R13 to row Q of that
    // bank. Read S to bank 1 sits among them and leaves after tRCD, and write
    // W to address A follows them. The read of A that comes once S has been
    // answered takes the slot of S, below W, while R0 to R3 still wait. It
    // must return the data of W, though it is ready in read mode long before W.
    begin
      settings_t slow;
      slow = default_settings();
      slow.t_rcd = 63;
      slow.t_rp = 63;
      slow.t_ras = 127;
      slow.t_rc = 127;
      program_settings(slow);
      set_shaping(8'hFF, 0, 100);
      for (int round = 0; round < 3; round++) begin
        int row;
        row = 600 + 8 * round;
        for (int c = 0; c < CHANNELS; c++) begin
          push_request(c, 1'b0, make_address(row, 0, 0, 0));
        end
        wait_drained(8'hFF, 2000, "read that opens row P");
        for (int c = 0; c < CHANNELS; c++) begin
          for (int index = 0; index < 14; index++) begin
            if (index == 4) begin
              push_request(c, 1'b0, make_address(row + 2, 0, 0, 1));
            end else begin
              push_request(c, 1'b0, make_address(row + 1, 0, index, 0));
            end
          end
          push_request(c, 1'b1, make_address(row + 3, 1, round, 2));
        end
        for (int c = 0; c < CHANNELS; c++) begin
          automatic int channel = c;
          automatic int address_row = row + 3;
          automatic int column = round;
          fork
            begin
              while (request_queue[channel].size() != 0 || presenting[channel] || outstanding_reads[channel] > 13) begin
                @(posedge clk_fab);
              end
              push_request(channel, 1'b0, make_address(address_row, 1, column, 2));
              background_threads--;
            end
          join_none
          background_threads++;
        end
        wait (background_threads == 0);
        wait_drained(8'hFF, 6000, "read of a write's address in a lower queue slot");
      end
      program_settings(default_settings());
    end

    // The hit cap acts only while other work of the mode waits, so a lone
    // stream of hits to one bank, three times the cap long, runs through.
    // The bound is far below a refresh interval, whose PREA would also end
    // a stalled streak.
    set_shaping(8'hFF, 0, 100);
    latency_limit = 500;
    for (int round = 0; round < 3; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int column = 0; column < 48; column++) begin
          push_request(c, 1'b1, make_address(46 + round, 1, column, 1));
        end
      end
      wait_drained(8'hFF, 3000, "lone stream of row-hit writes to one bank");
      for (int c = 0; c < CHANNELS; c++) begin
        for (int column = 0; column < 48; column++) begin
          push_request(c, 1'b0, make_address(46 + round, 1, column, 1));
        end
      end
      wait_drained(8'hFF, 3000, "lone stream of row-hit reads to one bank");
    end
    latency_limit = liveness_limit;

    hit_cap_cases();
    short_tras_cases();
    queue_cases();
  endtask

  // TEST: REQUEST QUEUE
  // Same address with the younger request in the slot above the older one.
  // Each case starts from an empty queue, so the first request takes slot 0
  // and the second slot 1.
  //
  // A read after a write in read mode: reads Q0 and Q1 hit an open row and
  // leave slots 0 and 1 free again, while reads P2 to P5 wait in slots 2 to
  // 5 for a PRE that tRAS 127 holds back. Write W and then a read of its
  // address come once Q0 and Q1 are answered. The P reads keep read mode, so
  // W waits, and the read must return the data of W.
  task automatic read_after_queued_write(int round);
    settings_t slow;
    slow = default_settings();
    slow.t_rcd = 63;
    slow.t_rp = 63;
    slow.t_ras = 127;
    slow.t_rc = 127;
    program_settings(slow);
    set_shaping(8'hFF, 0, 100);
    for (int c = 0; c < CHANNELS; c++) begin
      push_request(c, 1'b0, make_address(700 + 4 * round, 0, 0, 1));
      push_request(c, 1'b0, make_address(701 + 4 * round, 0, 0, 2));
    end
    wait_drained(8'hFF, 2000, "reads that open the rows of a read after a queued write");
    for (int c = 0; c < CHANNELS; c++) begin
      push_request(c, 1'b0, make_address(700 + 4 * round, 0, 1, 1));
      push_request(c, 1'b0, make_address(700 + 4 * round, 0, 2, 1));
      for (int column = 0; column < 4; column++) begin
        push_request(c, 1'b0, make_address(702 + 4 * round, 0, column, 2));
      end
    end
    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      automatic int row = 700 + 4 * round;
      fork
        begin
          while (request_queue[channel].size() != 0 || presenting[channel] || outstanding_reads[channel] > 4) begin
            @(posedge clk_fab);
          end
          push_request(channel, 1'b1, make_address(row, 0, 3, 1));
          push_request(channel, 1'b0, make_address(row, 0, 3, 1));
          background_threads--;
        end
      join_none
      background_threads++;
    end
    wait (background_threads == 0);
    wait_drained(8'hFF, 3000, "read after a queued write of its address");
    program_settings(default_settings());
  endtask

  // A write after a read, and a write after a write, each to a closed row so
  // that the second request enters while the first waits for its ACT. The
  // first one's burst fails its CRC once. The second request must reach the
  // device only after the first has passed, so the read returns the data
  // from before the write and the later write's data remain.
  task automatic replayed_first_of_pair(bit write_first, int round);
    set_shaping(8'hFF, 0, 100);
    for (int c = 0; c < CHANNELS; c++) begin
      if (write_first) begin
        inject_errors(c, 0, 1);
      end else begin
        inject_errors(c, 1, 0);
      end
      push_request(c, write_first, make_address(720 + 2 * round, 3, c, 0));
      push_request(c, 1'b1, make_address(720 + 2 * round, 3, c, 0));
    end
    wait_drained(8'hFF, 2000, write_first ? "write after a replayed write" : "write after a replayed read");
    for (int c = 0; c < CHANNELS; c++) begin
      if (device_rd_errors_left[c] != 0 || device_wr_errors_left[c] != 0) begin
        fail($sformatf("bench: channel %0d did not consume the CRC error injected for the %s pair", c,
                       write_first ? "write-write" : "read-write"));
        inject_errors(c, -device_rd_errors_left[c], -device_wr_errors_left[c]);
      end
      push_request(c, 1'b0, make_address(720 + 2 * round, 3, c, 0));
    end
    wait_drained(8'hFF, 2000, "read of a pair's address");
  endtask

  // Write hits that must hold bank 7 open. tRCD 63 keeps every WR back until
  // all 23 requests are queued, and tRAS 3 frees the PRE soon after each ACT,
  // so only the pending write hit to bank 7 holds back the PRE for the miss
  // to that bank. In layout 0 the hit to bank 7 takes slot 0, hits to bank 0
  // the slots above it, and the miss comes 21st. In layout 1 the miss
  // follows the hit at once and the hits to bank 0 enter while both wait.
  // The hit cap is off, so no streak allows the PRE.
  function automatic string open_row_case(int layout);
    if (layout == 0) begin
      return "write hit to bank 7 below write hits to bank 0, miss to bank 7 later";
    end
    return "write hit and miss to bank 7 ahead of write hits to bank 0";
  endfunction

  task automatic watch_open_row(int c, int layout, logic [23:0] addresses [$], int limit);
    logic [23:0] pending [$];
    int          rows [16];
    int          reported;
    int          waited;
    logic [3:0]  command;
    logic [3:0]  bank;
    pending = addresses;
    for (int b = 0; b < 16; b++) begin
      rows[b] = -1;
    end
    reported = 0;
    for (waited = 0; waited < limit && pending.size() > 0; waited++) begin
      @(negedge clk_mc);
      command = dfi_cmd[4*c +: 4];
      bank = dfi_bank[4*c +: 4];
      if ($isunknown(command)) begin
        continue;
      end
      case (command)
        4'(DFI_ACT): begin
          rows[bank] = int'(dfi_row[14*c +: 14]);
        end
        4'(DFI_PRE): begin
          int hits;
          hits = 0;
          foreach (pending[index]) begin
            if (mc_reference_model::bank_of(pending[index]) == int'(bank)
                && mc_reference_model::row_of(pending[index]) == rows[bank]) begin
              hits++;
            end
          end
          if (hits > 0 && reported < 3) begin
            fail($sformatf("%s: channel %0d precharged bank %0d with the hit cap off while %0d writes hit its open row",
                           open_row_case(layout), c, bank, hits));
            reported++;
          end
          rows[bank] = -1;
        end
        4'(DFI_PREA): begin
          for (int b = 0; b < 16; b++) begin
            rows[b] = -1;
          end
        end
        4'(DFI_RD), 4'(DFI_WR): begin
          logic [23:0] address;
          int          served;
          address = {rows[bank][13:0], bank[3:2], dfi_column[6*c +: 6], bank[1:0]};
          served = -1;
          foreach (pending[index]) begin
            if (pending[index] == address && served < 0) begin
              served = index;
            end
          end
          if (served >= 0) begin
            pending.delete(served);
          end
        end
        default: ;
      endcase
    end
    if (pending.size() > 0) begin
      fail($sformatf("%s: channel %0d left %0d writes of the case without a WR after %0d cycles",
                     open_row_case(layout), c, pending.size(), limit));
    end
  endtask

  task automatic open_row_cases();
    settings_t s;
    s = default_settings();
    s.t_rcd = 63;
    s.t_ras = 3;
    s.hit_cap = 0;
    program_settings(s);
    set_shaping(8'hFF, 0, 100);
    for (int round = 0; round < 4; round++) begin
      logic [23:0] addresses [CHANNELS][$];
      int          layout;
      int          row;
      layout = round % 2;
      row = 740 + 4 * round;
      for (int c = 0; c < CHANNELS; c++) begin
        addresses[c].push_back(make_address(row, 1, 0, 3));
        if (layout == 1) begin
          addresses[c].push_back(make_address(row + 1, 1, 0, 3));
        end
        for (int column = 0; column < 21; column++) begin
          if (layout == 0 && column == 19) begin
            addresses[c].push_back(make_address(row + 1, 1, 0, 3));
          end
          addresses[c].push_back(make_address(row + 2, 0, column, 0));
        end
        foreach (addresses[c][index]) begin
          push_request(c, 1'b1, addresses[c][index]);
        end
      end
      for (int c = 0; c < CHANNELS; c++) begin
        automatic int channel = c;
        automatic int case_layout = layout;
        fork
          begin
            watch_open_row(channel, case_layout, addresses[channel], 1000);
            background_threads--;
          end
        join_none
        background_threads++;
      end
      wait (background_threads == 0);
      wait_drained(8'hFF, 2000, "write hits holding bank 7 open");
    end
    program_settings(default_settings());
  endtask

  // Slots held for a younger request. Nine writes to one row take slots 0 to
  // 8 while tRCD 63 holds every WR back, and two writes to one address take
  // slots 9 and 10, so slot 9 is held until its write passes its CRC. After
  // six rounds an idle channel must still queue QUEUE_DEPTH - 3 requests,
  // 21 at the least legal depth of 24: reads R0 to R19 to one row of bank 14
  // and then read Z to bank 3. Z's ACT goes ahead of row hits, so it must
  // reach DFI while tRCD still holds the first RD to bank 14.
  task automatic watch_admission(int c, int limit);
    bit         opened;
    logic [3:0] command;
    logic [3:0] bank;
    opened = 1'b0;
    for (int waited = 0; waited < limit; waited++) begin
      @(negedge clk_mc);
      command = dfi_cmd[4*c +: 4];
      bank = dfi_bank[4*c +: 4];
      if (command == 4'(DFI_ACT) && bank == 4'd3 && dfi_row[14*c +: 14] == 14'd781) begin
        opened = 1'b1;
      end
      if ((command == 4'(DFI_RD) || command == 4'(DFI_WR)) && bank == 4'd14) begin
        if (!opened) begin
          fail($sformatf("channel %0d sent its first RD to bank 14 before the ACT of the 21st request, which an idle queue must hold after its held slots were freed",
                         c));
        end
        return;
      end
    end
    fail($sformatf("channel %0d sent no column command to bank 14 within %0d cycles of the admission probe", c, limit));
  endtask

  task automatic held_slot_cases();
    settings_t s;
    s = default_settings();
    s.t_rcd = 63;
    program_settings(s);
    set_shaping(8'hFF, 0, 100);
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        for (int column = 0; column < 10; column++) begin
          push_request(c, 1'b1, make_address(760 + round, 2, column, 1));
        end
        push_request(c, 1'b1, make_address(760 + round, 2, 9, 1));
      end
      wait_drained(8'hFF, 2000, "held slot 9");
    end

    for (int c = 0; c < CHANNELS; c++) begin
      automatic int channel = c;
      fork
        begin
          watch_admission(channel, 1000);
          background_threads--;
        end
      join_none
      background_threads++;
    end
    for (int c = 0; c < CHANNELS; c++) begin
      for (int column = 0; column < 20; column++) begin
        push_request(c, 1'b0, make_address(780, 3, column, 2));
      end
      push_request(c, 1'b0, make_address(781, 0, 0, 3));
    end
    wait (background_threads == 0);
    wait_drained(8'hFF, 2000, "admission after held slots");
    program_settings(default_settings());
  endtask

  task automatic queue_cases();
    watchdog_ns = $realtime + 60000.0;
    for (int round = 0; round < 2; round++) begin
      read_after_queued_write(round);
      replayed_first_of_pair(1'b0, round);
      replayed_first_of_pair(1'b1, round);
    end
    open_row_cases();
    held_slot_cases();
  endtask

  // MAIN
  initial begin
    int seed;

    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    void'($urandom(seed));
    $display("run %s, seed %0d, clk_mc period %0.3f ns", test_name, seed, mc_period_ns);

    power_up();
    watchdog_ns = $realtime + 60000.0;
    latency_limit = liveness_limit;
    case (test_name)
      "workload": test_workload();
      "random": test_random(seed);
      "crc_replay": test_crc_replay();
      "retry_limit": test_retry_limit();
      "backpressure": test_backpressure();
      "power": test_power();
      "reset_mc": test_reset_mc();
      "reset_fab": test_reset_fab();
      "regs": test_regs();
      "modes": test_modes();
      "recovery_timing": test_recovery_timing();
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    wait_drained(8'hFF, 20000, "end of run");
    wait_mc(200);
    finish_run();
  end

endmodule
