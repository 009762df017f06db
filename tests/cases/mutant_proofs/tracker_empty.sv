// Replay tracker and power control, each beside its copy with the mutant tracker.
module tracker_empty
  import mc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [2:0]  cfg_retry_limit,
  input  logic        push_valid,
  input  logic        push_write,
  input  logic        push_replay,
  input  logic [23:0] push_addr,
  input  logic [5:0]  push_index,
  input  logic [5:0]  push_slot,
  input  logic        push_hold,
  input  logic        wr_crc_valid,
  input  logic [15:0] wr_crc_sent,
  input  logic        wrcrc_valid,
  input  logic [15:0] wrcrc,
  input  logic        rd_check_valid,
  input  logic        rd_check_ok,
  input  logic        replay_take,
  input  logic        write_mode,
  input  logic [23:0] lookup_addr,
  input  logic        lookup_write,
  input  logic        cfg_valid,
  input  logic        init_complete,
  input  logic        cfg_pd_enable,
  input  logic [7:0]  cfg_pd_idle,
  input  logic        cfg_self_refresh,
  input  logic [6:0]  cfg_t_ras,
  input  logic [6:0]  cfg_t_rc,
  input  logic [3:0]  cfg_t_rtp,
  input  logic [5:0]  cfg_t_wr,
  input  logic [7:0]  cfg_t_rfc,
  input  logic [7:0]  cfg_t_xs,
  input  logic [4:0]  cfg_t_xp,
  input  logic [5:0]  cfg_t_faw,
  input  logic [4:0]  cfg_t_wtrl,
  input  logic [4:0]  cfg_t_wtrs,
  input  logic [4:0]  cfg_t_rtw,
  input  logic [4:0]  cfg_read_latency,
  input  logic [4:0]  cfg_wrcrc_latency,
  input  logic        refresh_due,
  input  logic        queue_empty,
  input  logic        datapath_busy,
  input  logic        input_empty,
  input  logic        request_seen,
  input  logic        req_ready,
  input  logic [3:0]  cmd,
  input  logic        special_fire,
  input  logic        channel_ok
);

  localparam int D = 24;

  // TRACKERS
  // Every input but the clock and reset is shared, and only the power
  // control reads empty in mc_channel.
  logic          tracker_empty;
  logic          mutant_empty;
  logic [53:0]   tracker_outputs;
  logic [53:0]   mutant_outputs;
  logic [D-1:0]  tracker_release;
  logic [D-1:0]  mutant_release;

  mc_replay_tracker #(
    .QUEUE_DEPTH (D)
  ) u_tracker (
    .clk, .rst_n, .cfg_retry_limit, .push_valid, .push_write, .push_replay, .push_addr, .push_index,
    .push_slot, .push_hold, .wr_crc_valid, .wr_crc_sent, .wrcrc_valid, .wrcrc, .rd_check_valid,
    .rd_check_ok, .replay_take, .write_mode, .lookup_addr, .lookup_write,
    .offer_valid        (tracker_outputs[0]),
    .offer_write        (tracker_outputs[1]),
    .offer_addr         (tracker_outputs[25:2]),
    .offer_index        (tracker_outputs[31:26]),
    .lookup_conflict    (tracker_outputs[32]),
    .room               (tracker_outputs[34:33]),
    .empty              (tracker_empty),
    .release_select     (tracker_release),
    .rret_valid         (tracker_outputs[35]),
    .rret_index         (tracker_outputs[41:36]),
    .rret_error         (tracker_outputs[42]),
    .wbuf_release_valid (tracker_outputs[43]),
    .wbuf_release_index (tracker_outputs[49:44]),
    .wbuf_release_error (tracker_outputs[50])
  );

  mc_replay_tracker_mutant #(
    .QUEUE_DEPTH (D)
  ) u_mutant (
    .clk, .rst_n, .cfg_retry_limit, .push_valid, .push_write, .push_replay, .push_addr, .push_index,
    .push_slot, .push_hold, .wr_crc_valid, .wr_crc_sent, .wrcrc_valid, .wrcrc, .rd_check_valid,
    .rd_check_ok, .replay_take, .write_mode, .lookup_addr, .lookup_write,
    .offer_valid        (mutant_outputs[0]),
    .offer_write        (mutant_outputs[1]),
    .offer_addr         (mutant_outputs[25:2]),
    .offer_index        (mutant_outputs[31:26]),
    .lookup_conflict    (mutant_outputs[32]),
    .room               (mutant_outputs[34:33]),
    .empty              (mutant_empty),
    .release_select     (mutant_release),
    .rret_valid         (mutant_outputs[35]),
    .rret_index         (mutant_outputs[41:36]),
    .rret_error         (mutant_outputs[42]),
    .wbuf_release_valid (mutant_outputs[43]),
    .wbuf_release_index (mutant_outputs[49:44]),
    .wbuf_release_error (mutant_outputs[50])
  );

  assign tracker_outputs[53:51] = '0;
  assign mutant_outputs[53:51] = '0;

  // POWER CONTROL
  logic [15:0] power_outputs;
  logic [15:0] mutant_power_outputs;

  mc_power_control u_power (
    .clk, .rst_n, .cfg_valid, .init_complete, .cfg_pd_enable, .cfg_pd_idle, .cfg_self_refresh,
    .cfg_t_ras, .cfg_t_rc, .cfg_t_rtp, .cfg_t_wr, .cfg_t_rfc, .cfg_t_xs, .cfg_t_xp, .cfg_t_faw,
    .cfg_t_wtrl, .cfg_t_wtrs, .cfg_t_rtw, .cfg_read_latency, .cfg_wrcrc_latency, .refresh_due,
    .queue_empty, .datapath_busy, .input_empty, .request_seen, .req_ready, .cmd, .special_fire,
    .channel_ok,
    .tracker_empty     (tracker_empty),
    .run               (power_outputs[0]),
    .accept            (power_outputs[1]),
    .special_request   (power_outputs[5:2]),
    .power_down_exit   (power_outputs[6]),
    .self_refresh_exit (power_outputs[7]),
    .dfi_cke_n         (power_outputs[8]),
    .pwr_refresh_done  (power_outputs[9]),
    .pwr_idle          (power_outputs[10]),
    .pwr_self_refresh  (power_outputs[11])
  );

  mc_power_control u_mutant_power (
    .clk, .rst_n, .cfg_valid, .init_complete, .cfg_pd_enable, .cfg_pd_idle, .cfg_self_refresh,
    .cfg_t_ras, .cfg_t_rc, .cfg_t_rtp, .cfg_t_wr, .cfg_t_rfc, .cfg_t_xs, .cfg_t_xp, .cfg_t_faw,
    .cfg_t_wtrl, .cfg_t_wtrs, .cfg_t_rtw, .cfg_read_latency, .cfg_wrcrc_latency, .refresh_due,
    .queue_empty, .datapath_busy, .input_empty, .request_seen, .req_ready, .cmd, .special_fire,
    .channel_ok,
    .tracker_empty     (mutant_empty),
    .run               (mutant_power_outputs[0]),
    .accept            (mutant_power_outputs[1]),
    .special_request   (mutant_power_outputs[5:2]),
    .power_down_exit   (mutant_power_outputs[6]),
    .self_refresh_exit (mutant_power_outputs[7]),
    .dfi_cke_n         (mutant_power_outputs[8]),
    .pwr_refresh_done  (mutant_power_outputs[9]),
    .pwr_idle          (mutant_power_outputs[10]),
    .pwr_self_refresh  (mutant_power_outputs[11])
  );

  assign power_outputs[15:12] = '0;
  assign mutant_power_outputs[15:12] = '0;

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end
  end

  // EQUAL OUTPUTS AND REGISTERS
  // empty itself may differ only while the power control waits for its
  // settings after a reset, where nothing reads it.
  always_comb begin
    assert (mutant_outputs == tracker_outputs);
    assert (mutant_release == tracker_release);
    assert (mutant_power_outputs == power_outputs);
    assert (mutant_empty == tracker_empty || u_power.state == 4'd0);
    assert (u_mutant.valid == u_tracker.valid);
    assert (u_mutant.checked == u_tracker.checked);
    assert (u_mutant.failed == u_tracker.failed);
    assert (u_mutant.hold == u_tracker.hold);
    assert (u_mutant.addr == u_tracker.addr);
    assert (u_mutant.index == u_tracker.index);
    assert (u_mutant.slot == u_tracker.slot);
    assert (u_mutant.retries == u_tracker.retries);
    assert (u_mutant.sent_crc == u_tracker.sent_crc);
    assert (u_mutant.head == u_tracker.head);
    assert (u_mutant.check == u_tracker.check);
    assert (u_mutant.tail == u_tracker.tail);
    assert (u_mutant.sent == u_tracker.sent);
    assert (u_mutant.count == u_tracker.count);
    assert (u_mutant.replaying == u_tracker.replaying);
    assert (u_mutant.compare_valid == u_tracker.compare_valid);
    assert (u_mutant.compare_fail == u_tracker.compare_fail);
    assert (u_mutant_power.state == u_power.state);
    assert (u_mutant_power.refresh_served == u_power.refresh_served);
    assert (u_mutant_power.recover_step == u_power.recover_step);
    assert (u_mutant_power.wait_count == u_power.wait_count);
    assert (u_mutant_power.idle_count == u_power.idle_count);
    assert (u_mutant_power.ready_low_count == u_power.ready_low_count);
  end

endmodule
