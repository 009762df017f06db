// One memory channel partition with its queue, scheduler, replay tracker and datapath.
module mc_channel
  import mc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic         clk_mc,
  input  logic         rst_mc_n,
  input  logic         scan_en,
  input  logic [3:0]   scan_in,
  output logic [3:0]   scan_out,
  input  logic         req_valid,
  output logic         req_ready,
  input  logic         req_write,
  input  logic [23:0]  req_addr,
  input  logic [5:0]   req_index,
  output logic         wbuf_rd_en,
  output logic [5:0]   wbuf_rd_index,
  input  logic [255:0] wbuf_rd_data,
  output logic         wbuf_release_valid,
  output logic [5:0]   wbuf_release_index,
  output logic         wbuf_release_error,
  output logic         rret_valid,
  output logic [5:0]   rret_index,
  output logic         rret_error,
  output logic [255:0] rret_data,
  input  logic         cfg_valid,
  input  logic [5:0]   cfg_t_rcd,
  input  logic [5:0]   cfg_t_rp,
  input  logic [6:0]   cfg_t_ras,
  input  logic [6:0]   cfg_t_rc,
  input  logic [2:0]   cfg_t_ccdl,
  input  logic [2:0]   cfg_t_ccds,
  input  logic [3:0]   cfg_t_rrdl,
  input  logic [3:0]   cfg_t_rrds,
  input  logic [5:0]   cfg_t_faw,
  input  logic [4:0]   cfg_t_wtrl,
  input  logic [4:0]   cfg_t_wtrs,
  input  logic [4:0]   cfg_t_rtw,
  input  logic [5:0]   cfg_t_wr,
  input  logic [3:0]   cfg_t_rtp,
  input  logic [7:0]   cfg_t_rfc,
  input  logic [4:0]   cfg_t_xp,
  input  logic [7:0]   cfg_t_xs,
  input  logic [4:0]   cfg_read_latency,
  input  logic [4:0]   cfg_write_latency,
  input  logic [4:0]   cfg_wrcrc_latency,
  input  logic [5:0]   cfg_wm_high,
  input  logic [5:0]   cfg_wm_low,
  input  logic [7:0]   cfg_write_age,
  input  logic [3:0]   cfg_turnaround_ratio,
  input  logic [4:0]   cfg_hit_cap,
  input  logic [2:0]   cfg_retry_limit,
  input  logic         cfg_pd_enable,
  input  logic [7:0]   cfg_pd_idle,
  input  logic         cfg_self_refresh,
  input  logic         cfg_dbi_enable,
  input  logic         pwr_refresh_due,
  output logic         pwr_refresh_done,
  output logic         pwr_idle,
  output logic         pwr_self_refresh,
  output logic [3:0]   dfi_cmd,
  output logic [3:0]   dfi_bank,
  output logic [13:0]  dfi_row,
  output logic [5:0]   dfi_column,
  output logic         dfi_cke_n,
  output logic         dfi_wrdata_en,
  output logic [255:0] dfi_wrdata,
  output logic [31:0]  dfi_wrdata_dbi_n,
  input  logic         dfi_rddata_valid,
  input  logic [255:0] dfi_rddata,
  input  logic [31:0]  dfi_rddata_dbi_n,
  input  logic [15:0]  dfi_rdcrc,
  input  logic         dfi_wrcrc_valid,
  input  logic [15:0]  dfi_wrcrc,
  input  logic         dfi_init_complete
);

  localparam int D = QUEUE_DEPTH;

  logic clk;
  logic rst_n;

  assign clk = clk_mc;
  assign rst_n = rst_mc_n;
  assign scan_out = 4'd0;

  // SETTINGS REGISTERS
  logic       valid_q;
  logic [5:0] t_rcd_q;
  logic [5:0] t_rp_q;
  logic [6:0] t_ras_q;
  logic [6:0] t_rc_q;
  logic [2:0] t_ccdl_q;
  logic [2:0] t_ccds_q;
  logic [3:0] t_rrdl_q;
  logic [3:0] t_rrds_q;
  logic [5:0] t_faw_q;
  logic [4:0] t_wtrl_q;
  logic [4:0] t_wtrs_q;
  logic [4:0] t_rtw_q;
  logic [5:0] t_wr_q;
  logic [3:0] t_rtp_q;
  logic [7:0] t_rfc_q;
  logic [4:0] t_xp_q;
  logic [7:0] t_xs_q;
  logic [4:0] read_latency_q;
  logic [4:0] write_latency_q;
  logic [4:0] wrcrc_latency_q;
  logic [5:0] wm_high_q;
  logic [5:0] wm_low_q;
  logic [7:0] write_age_q;
  logic [3:0] turnaround_ratio_q;
  logic [4:0] hit_cap_q;
  logic [2:0] retry_limit_q;
  logic       pd_enable_q;
  logic [7:0] pd_idle_q;
  logic       self_refresh_q;
  logic       dbi_enable_q;
  logic       refresh_due_q;
  logic       init_complete_q;
  logic       wrcrc_valid_q;
  logic [15:0] wrcrc_q;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      valid_q <= 1'b0;
      refresh_due_q <= 1'b0;
      init_complete_q <= 1'b0;
      wrcrc_valid_q <= 1'b0;
      self_refresh_q <= 1'b0;
    end else begin
      valid_q <= cfg_valid;
      refresh_due_q <= pwr_refresh_due;
      init_complete_q <= dfi_init_complete;
      wrcrc_valid_q <= dfi_wrcrc_valid;
      self_refresh_q <= cfg_self_refresh;
    end
  end

  // Settings are quasi-static and only read while cfg_valid is high, so
  // their registers carry no reset.
  always_ff @(posedge clk) begin
    t_rcd_q <= cfg_t_rcd;
    t_rp_q <= cfg_t_rp;
    t_ras_q <= cfg_t_ras;
    t_rc_q <= cfg_t_rc;
    t_ccdl_q <= cfg_t_ccdl;
    t_ccds_q <= cfg_t_ccds;
    t_rrdl_q <= cfg_t_rrdl;
    t_rrds_q <= cfg_t_rrds;
    t_faw_q <= cfg_t_faw;
    t_wtrl_q <= cfg_t_wtrl;
    t_wtrs_q <= cfg_t_wtrs;
    t_rtw_q <= cfg_t_rtw;
    t_wr_q <= cfg_t_wr;
    t_rtp_q <= cfg_t_rtp;
    t_rfc_q <= cfg_t_rfc;
    t_xp_q <= cfg_t_xp;
    t_xs_q <= cfg_t_xs;
    read_latency_q <= cfg_read_latency;
    write_latency_q <= cfg_write_latency;
    wrcrc_latency_q <= cfg_wrcrc_latency;
    wm_high_q <= cfg_wm_high;
    wm_low_q <= cfg_wm_low;
    write_age_q <= cfg_write_age;
    turnaround_ratio_q <= cfg_turnaround_ratio;
    hit_cap_q <= cfg_hit_cap;
    retry_limit_q <= cfg_retry_limit;
    pd_enable_q <= cfg_pd_enable;
    pd_idle_q <= cfg_pd_idle;
    dbi_enable_q <= cfg_dbi_enable;
    wrcrc_q <= dfi_wrcrc;
  end

  // REQUEST INPUT
  // The input register holds its request while the skid register is full, and
  // req_ready falls as soon as the skid register fills, so nothing is dropped
  // while a request waits for a tracked command to its address.
  logic        port_valid;
  logic        port_write;
  logic [23:0] port_addr;
  logic [5:0]  port_index;
  logic        seen_valid;
  logic        skid_valid;
  logic        skid_write;
  logic [23:0] skid_addr;
  logic [5:0]  skid_index;
  logic        head_valid;
  logic        head_write;
  logic [23:0] head_addr;
  logic [5:0]  head_index;
  logic        head_conflict;
  logic        enqueue;
  logic        port_hold;
  logic        skid_valid_next;
  logic [5:0]  occupancy;
  logic        accept;

  assign head_valid = skid_valid | port_valid;
  assign head_write = skid_valid ? skid_write : port_write;
  assign head_addr = skid_valid ? skid_addr : port_addr;
  assign head_index = skid_valid ? skid_index : port_index;
  assign enqueue = head_valid & ~head_conflict & (occupancy != 6'(D));
  assign port_hold = skid_valid & ~enqueue & port_valid;
  assign skid_valid_next = skid_valid ? (~enqueue | port_valid) : (port_valid & ~enqueue);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      port_valid <= 1'b0;
      skid_valid <= 1'b0;
      seen_valid <= 1'b0;
      req_ready <= 1'b0;
    end else begin
      if (!port_hold) begin
        port_valid <= req_valid & req_ready;
      end
      skid_valid <= skid_valid_next;
      seen_valid <= req_valid;
      req_ready <= accept & ~skid_valid_next & (occupancy <= 6'(D - 4));
    end
  end

  always_ff @(posedge clk) begin
    if (!port_hold) begin
      port_write <= req_write;
      port_addr <= req_addr;
      port_index <= req_index;
    end
    if (skid_valid ? enqueue : ~enqueue) begin
      skid_write <= port_write;
      skid_addr <= port_addr;
      skid_index <= port_index;
    end
  end

  // The input register never holds a request while another is transferred.
  property input_not_overrun;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(port_hold && req_valid && req_ready);
  endproperty

  assert property (input_not_overrun);

  // CONTROL CORE SIGNALS
  logic [D-1:0] entry_queued;
  logic [D-1:0] entry_write;
  logic [D-1:0] entry_hit;
  logic [D-1:0] entry_free;
  logic [23:0]  entry_addr [D];
  logic [5:0]   entry_index [D];
  logic [D-1:0] entry_older [D];
  logic [15:0]  bank_open;
  logic [13:0]  bank_row [16];
  logic [15:0]  bank_read_hit;
  logic [15:0]  bank_write_hit;
  logic [15:0]  bank_read_hit_next;
  logic [15:0]  bank_write_hit_next;
  logic         read_miss_next;
  logic         write_miss_next;
  logic [5:0]   read_count;
  logic [5:0]   write_count;
  logic         issued_valid;
  logic [5:0]   issued_slot;
  logic         issued_hold;
  logic         issue_valid;
  logic [D-1:0] issue_select;
  logic [D-1:0] release_select;
  logic [15:0]  read_ok;
  logic [15:0]  write_ok;
  logic [15:0]  precharge_ok;
  logic [15:0]  activate_ok;
  logic         precharge_all_ok;
  logic         refresh_ok;
  logic         channel_ok;
  logic         timers_idle;
  logic         offer_valid;
  logic         offer_write;
  logic [23:0]  offer_addr;
  logic [5:0]   offer_index;
  logic [1:0]   room;
  logic         tracker_empty;
  logic         replay_take;
  logic         run;
  logic [3:0]   special_request;
  logic         special_fire;
  logic         power_down_exit;
  logic         self_refresh_exit;
  logic [3:0]   cmd;
  logic [3:0]   cmd_bank;
  logic [13:0]  cmd_row;
  logic [5:0]   cmd_column;
  logic [5:0]   cmd_index;
  logic         cmd_replay;
  logic         write_mode;
  logic         wr_crc_valid;
  logic [15:0]  wr_crc_sent;
  logic         wr_busy;
  logic         rd_check_valid;
  logic         rd_check_ok;
  logic         rd_busy;

  // REQUEST QUEUE
  mc_request_queue #(
    .QUEUE_DEPTH (D)
  ) u_request_queue (
    .clk            (clk),
    .rst_n          (rst_n),
    .enqueue_valid  (enqueue),
    .enqueue_write  (head_write),
    .enqueue_addr   (head_addr),
    .enqueue_index  (head_index),
    .cmd            (cmd),
    .cmd_bank       (cmd_bank),
    .cmd_row        (cmd_row),
    .issue_valid    (issue_valid),
    .issue_select   (issue_select),
    .release_select (release_select),
    .entry_queued   (entry_queued),
    .entry_write    (entry_write),
    .entry_hit      (entry_hit),
    .entry_free     (entry_free),
    .entry_addr     (entry_addr),
    .entry_index    (entry_index),
    .entry_older    (entry_older),
    .bank_open      (bank_open),
    .bank_row       (bank_row),
    .bank_read_hit  (bank_read_hit),
    .bank_write_hit (bank_write_hit),
    .bank_read_hit_next  (bank_read_hit_next),
    .bank_write_hit_next (bank_write_hit_next),
    .read_miss_next      (read_miss_next),
    .write_miss_next     (write_miss_next),
    .read_count     (read_count),
    .write_count    (write_count),
    .occupancy      (occupancy),
    .issued_valid   (issued_valid),
    .issued_slot    (issued_slot),
    .issued_hold    (issued_hold)
  );

  // BANK TIMERS
  mc_bank_timers u_bank_timers (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_t_rcd         (t_rcd_q),
    .cfg_t_rp          (t_rp_q),
    .cfg_t_ras         (t_ras_q),
    .cfg_t_rc          (t_rc_q),
    .cfg_t_ccdl        (t_ccdl_q),
    .cfg_t_ccds        (t_ccds_q),
    .cfg_t_rrdl        (t_rrdl_q),
    .cfg_t_rrds        (t_rrds_q),
    .cfg_t_faw         (t_faw_q),
    .cfg_t_wtrl        (t_wtrl_q),
    .cfg_t_wtrs        (t_wtrs_q),
    .cfg_t_rtw         (t_rtw_q),
    .cfg_t_wr          (t_wr_q),
    .cfg_t_rtp         (t_rtp_q),
    .cfg_t_rfc         (t_rfc_q),
    .cfg_t_xp          (t_xp_q),
    .cfg_t_xs          (t_xs_q),
    .cmd               (cmd),
    .cmd_bank          (cmd_bank),
    .power_down_exit   (power_down_exit),
    .self_refresh_exit (self_refresh_exit),
    .read_ok           (read_ok),
    .write_ok          (write_ok),
    .precharge_ok      (precharge_ok),
    .activate_ok       (activate_ok),
    .precharge_all_ok  (precharge_all_ok),
    .refresh_ok        (refresh_ok),
    .channel_ok        (channel_ok),
    .timers_idle       (timers_idle)
  );

  // SCHEDULER
  mc_scheduler #(
    .QUEUE_DEPTH (D)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_wm_high          (wm_high_q),
    .cfg_wm_low           (wm_low_q),
    .cfg_write_age        (write_age_q),
    .cfg_turnaround_ratio (turnaround_ratio_q),
    .cfg_hit_cap          (hit_cap_q),
    .cfg_t_rtw            (t_rtw_q),
    .cfg_t_wtrs           (t_wtrs_q),
    .entry_queued         (entry_queued),
    .entry_write          (entry_write),
    .entry_hit            (entry_hit),
    .entry_free           (entry_free),
    .entry_addr           (entry_addr),
    .entry_index          (entry_index),
    .entry_older          (entry_older),
    .bank_open            (bank_open),
    .bank_row             (bank_row),
    .bank_read_hit        (bank_read_hit),
    .bank_write_hit       (bank_write_hit),
    .bank_read_hit_next   (bank_read_hit_next),
    .bank_write_hit_next  (bank_write_hit_next),
    .read_miss_next       (read_miss_next),
    .write_miss_next      (write_miss_next),
    .read_count           (read_count),
    .write_count          (write_count),
    .read_ok              (read_ok),
    .write_ok             (write_ok),
    .precharge_ok         (precharge_ok),
    .activate_ok          (activate_ok),
    .precharge_all_ok     (precharge_all_ok),
    .refresh_ok           (refresh_ok),
    .offer_valid          (offer_valid),
    .offer_write          (offer_write),
    .offer_addr           (offer_addr),
    .offer_index          (offer_index),
    .room                 (room),
    .run                  (run),
    .special_request      (special_request),
    .special_fire         (special_fire),
    .issue_valid          (issue_valid),
    .issue_select         (issue_select),
    .replay_take          (replay_take),
    .cmd                  (cmd),
    .cmd_bank             (cmd_bank),
    .cmd_row              (cmd_row),
    .cmd_column           (cmd_column),
    .cmd_index            (cmd_index),
    .cmd_replay           (cmd_replay),
    .write_mode           (write_mode)
  );

  // REPLAY TRACKER
  logic        push_valid;
  logic [23:0] push_addr;

  assign push_valid = (cmd == CMD_RD) | (cmd == CMD_WR);
  assign push_addr = {cmd_row, cmd_bank[3:2], cmd_column, cmd_bank[1:0]};

  mc_replay_tracker #(
    .QUEUE_DEPTH (D)
  ) u_replay_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_retry_limit    (retry_limit_q),
    .push_valid         (push_valid),
    .push_write         (cmd == CMD_WR),
    .push_replay        (cmd_replay),
    .push_addr          (push_addr),
    .push_index         (cmd_index),
    .push_slot          (issued_slot),
    .push_hold          (issued_hold),
    .wr_crc_valid       (wr_crc_valid),
    .wr_crc_sent        (wr_crc_sent),
    .wrcrc_valid        (wrcrc_valid_q),
    .wrcrc              (wrcrc_q),
    .rd_check_valid     (rd_check_valid),
    .rd_check_ok        (rd_check_ok),
    .replay_take        (replay_take),
    .write_mode         (write_mode),
    .offer_valid        (offer_valid),
    .offer_write        (offer_write),
    .offer_addr         (offer_addr),
    .offer_index        (offer_index),
    .lookup_addr        (head_addr),
    .lookup_write       (head_write),
    .lookup_conflict    (head_conflict),
    .room               (room),
    .empty              (tracker_empty),
    .release_select     (release_select),
    .rret_valid         (rret_valid),
    .rret_index         (rret_index),
    .rret_error         (rret_error),
    .wbuf_release_valid (wbuf_release_valid),
    .wbuf_release_index (wbuf_release_index),
    .wbuf_release_error (wbuf_release_error)
  );

  // POWER CONTROL
  mc_power_control u_power_control (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_valid         (valid_q),
    .init_complete     (init_complete_q),
    .cfg_pd_enable     (pd_enable_q),
    .cfg_pd_idle       (pd_idle_q),
    .cfg_self_refresh  (self_refresh_q),
    .cfg_t_ras         (t_ras_q),
    .cfg_t_rc          (t_rc_q),
    .cfg_t_rtp         (t_rtp_q),
    .cfg_t_wr          (t_wr_q),
    .cfg_t_rfc         (t_rfc_q),
    .cfg_t_xs          (t_xs_q),
    .cfg_t_xp          (t_xp_q),
    .cfg_t_faw         (t_faw_q),
    .cfg_t_wtrl        (t_wtrl_q),
    .cfg_t_wtrs        (t_wtrs_q),
    .cfg_t_rtw         (t_rtw_q),
    .cfg_read_latency  (read_latency_q),
    .cfg_wrcrc_latency (wrcrc_latency_q),
    .refresh_due       (refresh_due_q),
    .queue_empty       (occupancy == 6'd0),
    .tracker_empty     (tracker_empty),
    .datapath_busy     (wr_busy | rd_busy),
    .input_empty       (~head_valid),
    .request_seen      (seen_valid),
    .req_ready         (req_ready),
    .cmd               (cmd),
    .special_fire      (special_fire),
    .channel_ok        (channel_ok),
    .timers_idle       (timers_idle),
    .run               (run),
    .accept            (accept),
    .special_request   (special_request),
    .power_down_exit   (power_down_exit),
    .self_refresh_exit (self_refresh_exit),
    .dfi_cke_n         (dfi_cke_n),
    .pwr_refresh_done  (pwr_refresh_done),
    .pwr_idle          (pwr_idle),
    .pwr_self_refresh  (pwr_self_refresh)
  );

  // WRITE PATH
  mc_write_path u_write_path (
    .clk               (clk),
    .rst_n             (rst_n),
    .scan_en           (scan_en),
    .cfg_write_latency (write_latency_q),
    .cfg_dbi_enable    (dbi_enable_q),
    .wr_issue          (cmd == CMD_WR),
    .wr_issue_index    (cmd_index),
    .wbuf_rd_en        (wbuf_rd_en),
    .wbuf_rd_index     (wbuf_rd_index),
    .wbuf_rd_data      (wbuf_rd_data),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_dbi_n  (dfi_wrdata_dbi_n),
    .wr_crc_valid      (wr_crc_valid),
    .wr_crc_sent       (wr_crc_sent),
    .wr_busy           (wr_busy)
  );

  // READ PATH
  mc_read_path u_read_path (
    .clk              (clk),
    .rst_n            (rst_n),
    .scan_en          (scan_en),
    .cfg_dbi_enable   (dbi_enable_q),
    .dfi_rddata_valid (dfi_rddata_valid),
    .dfi_rddata       (dfi_rddata),
    .dfi_rddata_dbi_n (dfi_rddata_dbi_n),
    .dfi_rdcrc        (dfi_rdcrc),
    .rd_check_valid   (rd_check_valid),
    .rd_check_ok      (rd_check_ok),
    .rret_data        (rret_data),
    .rd_busy          (rd_busy)
  );

  // DFI COMMAND OUTPUTS
  assign dfi_cmd = cmd;
  assign dfi_bank = cmd_bank;
  assign dfi_row = cmd_row;
  assign dfi_column = cmd_column;

  logic unused;

  assign unused = ^{scan_in, issued_valid};

endmodule
