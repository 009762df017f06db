// Bank timers and their mutant side by side under the scheduler's column rule.
module column_reload
  import mc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic [5:0] cfg_t_rcd,
  input  logic [5:0] cfg_t_rp,
  input  logic [6:0] cfg_t_ras,
  input  logic [6:0] cfg_t_rc,
  input  logic [2:0] cfg_t_ccdl,
  input  logic [2:0] cfg_t_ccds,
  input  logic [3:0] cfg_t_rrdl,
  input  logic [3:0] cfg_t_rrds,
  input  logic [5:0] cfg_t_faw,
  input  logic [4:0] cfg_t_wtrl,
  input  logic [4:0] cfg_t_wtrs,
  input  logic [4:0] cfg_t_rtw,
  input  logic [5:0] cfg_t_wr,
  input  logic [3:0] cfg_t_rtp,
  input  logic [7:0] cfg_t_rfc,
  input  logic [4:0] cfg_t_xp,
  input  logic [7:0] cfg_t_xs,
  input  logic [3:0] cmd,
  input  logic [3:0] cmd_bank,
  input  logic       power_down_exit,
  input  logic       self_refresh_exit
);

  logic [15:0] read_ok;
  logic [15:0] write_ok;
  logic [15:0] precharge_ok;
  logic [15:0] activate_ok;
  logic        precharge_all_ok;
  logic        refresh_ok;
  logic        channel_ok;
  logic [15:0] mutant_read_ok;
  logic [15:0] mutant_write_ok;
  logic [15:0] mutant_precharge_ok;
  logic [15:0] mutant_activate_ok;
  logic        mutant_precharge_all_ok;
  logic        mutant_refresh_ok;
  logic        mutant_channel_ok;

  mc_bank_timers u_timers (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_t_rcd         (cfg_t_rcd),
    .cfg_t_rp          (cfg_t_rp),
    .cfg_t_ras         (cfg_t_ras),
    .cfg_t_rc          (cfg_t_rc),
    .cfg_t_ccdl        (cfg_t_ccdl),
    .cfg_t_ccds        (cfg_t_ccds),
    .cfg_t_rrdl        (cfg_t_rrdl),
    .cfg_t_rrds        (cfg_t_rrds),
    .cfg_t_faw         (cfg_t_faw),
    .cfg_t_wtrl        (cfg_t_wtrl),
    .cfg_t_wtrs        (cfg_t_wtrs),
    .cfg_t_rtw         (cfg_t_rtw),
    .cfg_t_wr          (cfg_t_wr),
    .cfg_t_rtp         (cfg_t_rtp),
    .cfg_t_rfc         (cfg_t_rfc),
    .cfg_t_xp          (cfg_t_xp),
    .cfg_t_xs          (cfg_t_xs),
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
    .channel_ok        (channel_ok)
  );

  mc_bank_timers_mutant u_mutant (
    .clk               (clk),
    .rst_n             (rst_n),
    .cfg_t_rcd         (cfg_t_rcd),
    .cfg_t_rp          (cfg_t_rp),
    .cfg_t_ras         (cfg_t_ras),
    .cfg_t_rc          (cfg_t_rc),
    .cfg_t_ccdl        (cfg_t_ccdl),
    .cfg_t_ccds        (cfg_t_ccds),
    .cfg_t_rrdl        (cfg_t_rrdl),
    .cfg_t_rrds        (cfg_t_rrds),
    .cfg_t_faw         (cfg_t_faw),
    .cfg_t_wtrl        (cfg_t_wtrl),
    .cfg_t_wtrs        (cfg_t_wtrs),
    .cfg_t_rtw         (cfg_t_rtw),
    .cfg_t_wr          (cfg_t_wr),
    .cfg_t_rtp         (cfg_t_rtp),
    .cfg_t_rfc         (cfg_t_rfc),
    .cfg_t_xp          (cfg_t_xp),
    .cfg_t_xs          (cfg_t_xs),
    .cmd               (cmd),
    .cmd_bank          (cmd_bank),
    .power_down_exit   (power_down_exit),
    .self_refresh_exit (self_refresh_exit),
    .read_ok           (mutant_read_ok),
    .write_ok          (mutant_write_ok),
    .precharge_ok      (mutant_precharge_ok),
    .activate_ok       (mutant_activate_ok),
    .precharge_all_ok  (mutant_precharge_all_ok),
    .refresh_ok        (mutant_refresh_ok),
    .channel_ok        (mutant_channel_ok)
  );

  // START FROM RESET
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // SCHEDULER RULE
  // A RD or WR goes only to a bank whose read_ok or write_ok was high in the
  // pick cycle before it (proved on mc_scheduler by column_rule.sv).
  logic [15:0] last_read_ok;
  logic [15:0] last_write_ok;

  always_ff @(posedge clk) begin
    last_read_ok <= read_ok;
    last_write_ok <= write_ok;
  end

  // COMMIT RULE
  // Timings are committed only while the channel holds no request. Every ACT
  // has then been followed by a RD or WR to its bank, so tRCD may change only
  // while no bank waits for its first column command after an ACT.
  logic [15:0] activated;
  logic [5:0]  last_rcd;

  always_ff @(posedge clk) begin
    last_rcd <= cfg_t_rcd;
    if (!rst_n) begin
      activated <= 16'd0;
    end else begin
      if (cmd == CMD_ACT) begin
        activated[cmd_bank] <= 1'b1;
      end
      if (cmd == CMD_RD || cmd == CMD_WR) begin
        activated[cmd_bank] <= 1'b0;
      end
    end
  end

  always_comb begin
    if (!started) begin
      assume (!rst_n);
    end else begin
      if (cmd == CMD_RD) begin
        assume (last_read_ok[cmd_bank]);
      end
      if (cmd == CMD_WR) begin
        assume (last_write_ok[cmd_bank]);
      end
      if (cfg_t_rcd != last_rcd) begin
        assume (activated == 16'd0);
      end
    end
  end

  // EQUAL OUTPUTS AND REGISTERS
  always_comb begin
    assert (mutant_read_ok == read_ok);
    assert (mutant_write_ok == write_ok);
    assert (mutant_precharge_ok == precharge_ok);
    assert (mutant_activate_ok == activate_ok);
    assert (mutant_precharge_all_ok == precharge_all_ok);
    assert (mutant_refresh_ok == refresh_ok);
    assert (mutant_channel_ok == channel_ok);
    assert (u_mutant.activate_count == u_timers.activate_count);
    assert (u_mutant.column_count == u_timers.column_count);
    assert (u_mutant.precharge_count == u_timers.precharge_count);
    assert (u_mutant.group_column_count == u_timers.group_column_count);
    assert (u_mutant.group_turn_count == u_timers.group_turn_count);
    assert (u_mutant.group_activate_count == u_timers.group_activate_count);
    assert (u_mutant.window_count == u_timers.window_count);
    assert (u_mutant.channel_column_count == u_timers.channel_column_count);
    assert (u_mutant.channel_turn_count == u_timers.channel_turn_count);
    assert (u_mutant.channel_rtw_count == u_timers.channel_rtw_count);
    assert (u_mutant.channel_activate_count == u_timers.channel_activate_count);
    assert (u_mutant.global_count == u_timers.global_count);
    assert (u_mutant.window_pointer == u_timers.window_pointer);
    assert (u_mutant.read_ready == u_timers.read_ready);
    assert (u_mutant.write_ready == u_timers.write_ready);
    assert (u_mutant.precharge_ready == u_timers.precharge_ready);
    assert (u_mutant.activate_ready == u_timers.activate_ready);
    assert (u_mutant.window_ready == u_timers.window_ready);
    assert (u_mutant.window_after_ready == u_timers.window_after_ready);
    assert (u_mutant.global_ready == u_timers.global_ready);
    assert (u_mutant.all_closed_ready == u_timers.all_closed_ready);
  end

endmodule
