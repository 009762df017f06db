// Command spacing timers giving per-bank, per-group and channel readiness.
module mc_bank_timers
  import mc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic [5:0]  cfg_t_rcd,
  input  logic [5:0]  cfg_t_rp,
  input  logic [6:0]  cfg_t_ras,
  input  logic [6:0]  cfg_t_rc,
  input  logic [2:0]  cfg_t_ccdl,
  input  logic [2:0]  cfg_t_ccds,
  input  logic [3:0]  cfg_t_rrdl,
  input  logic [3:0]  cfg_t_rrds,
  input  logic [5:0]  cfg_t_faw,
  input  logic [4:0]  cfg_t_wtrl,
  input  logic [4:0]  cfg_t_wtrs,
  input  logic [4:0]  cfg_t_rtw,
  input  logic [5:0]  cfg_t_wr,
  input  logic [3:0]  cfg_t_rtp,
  input  logic [7:0]  cfg_t_rfc,
  input  logic [4:0]  cfg_t_xp,
  input  logic [7:0]  cfg_t_xs,
  input  logic [3:0]  cmd,                 // command on DFI this cycle
  input  logic [3:0]  cmd_bank,
  input  logic        power_down_exit,     // dfi_cke_n fell this cycle
  input  logic        self_refresh_exit,
  output logic [15:0] read_ok,
  output logic [15:0] write_ok,
  output logic [15:0] precharge_ok,
  output logic [15:0] activate_ok,
  output logic        precharge_all_ok,
  output logic        refresh_ok,
  output logic        channel_ok,
  output logic        timers_idle          // no counter runs
);

  // Every counter is loaded from the command register, one cycle after the
  // pick. The load value is the rule minus two and the command register masks
  // the cycle in between, so a rule of n cycles gives a gap of exactly n on DFI.

  function automatic logic [7:0] less_two(input logic [7:0] value);
    less_two = (value > 8'd2) ? value - 8'd2 : 8'd0;
  endfunction

  function automatic logic [7:0] count_down(input logic [7:0] value, input logic load, input logic [7:0] start);
    logic [7:0] decremented;
    decremented = (value != 8'd0) ? value - 8'd1 : 8'd0;
    if (load && start > decremented) begin
      count_down = start;
    end else begin
      count_down = decremented;
    end
  endfunction

  // COMMAND DECODE
  logic is_activate;
  logic is_precharge;
  logic is_read;
  logic is_write;
  logic is_all;
  logic [15:0] bank_select;
  logic [3:0]  group_select;

  assign is_activate = (cmd == CMD_ACT);
  assign is_precharge = (cmd == CMD_PRE);
  assign is_read = (cmd == CMD_RD);
  assign is_write = (cmd == CMD_WR);
  assign is_all = (cmd == CMD_PREA) | (cmd == CMD_REF) | (cmd == CMD_SRE) | power_down_exit | self_refresh_exit;
  assign bank_select = 16'd1 << cmd_bank;
  assign group_select = 4'd1 << cmd_bank[1:0];

  // LOAD VALUES
  logic [7:0] load_rcd;
  logic [7:0] load_rp;
  logic [7:0] load_ras;
  logic [7:0] load_rc;
  logic [7:0] load_ccdl;
  logic [7:0] load_ccds;
  logic [7:0] load_rrdl;
  logic [7:0] load_rrds;
  logic [7:0] load_faw;
  logic [7:0] load_wtrl;
  logic [7:0] load_wtrs;
  logic [7:0] load_rtw;
  logic [7:0] load_wr;
  logic [7:0] load_rtp;
  logic [7:0] load_global;

  assign load_rcd = less_two({2'd0, cfg_t_rcd});
  assign load_rp = less_two({2'd0, cfg_t_rp});
  assign load_ras = less_two({1'd0, cfg_t_ras});
  assign load_rc = less_two({1'd0, cfg_t_rc});
  assign load_ccdl = less_two({5'd0, cfg_t_ccdl});
  assign load_ccds = less_two({5'd0, cfg_t_ccds});
  assign load_rrdl = less_two({4'd0, cfg_t_rrdl});
  assign load_rrds = less_two({4'd0, cfg_t_rrds});
  assign load_faw = less_two({2'd0, cfg_t_faw});
  assign load_wtrl = less_two({3'd0, cfg_t_wtrl});
  assign load_wtrs = less_two({3'd0, cfg_t_wtrs});
  assign load_rtw = less_two({3'd0, cfg_t_rtw});
  assign load_wr = less_two({2'd0, cfg_t_wr});
  assign load_rtp = less_two({4'd0, cfg_t_rtp});

  always_comb begin
    load_global = 8'd0;
    if (cmd == CMD_REF) begin
      load_global = less_two(cfg_t_rfc);
    end
    if (power_down_exit) begin
      load_global = less_two({3'd0, cfg_t_xp});
    end
    if (self_refresh_exit) begin
      load_global = less_two(cfg_t_xs);
    end
  end

  // BANK COUNTERS
  logic [6:0] activate_count [16];
  logic [5:0] column_count [16];
  logic [6:0] precharge_count [16];
  logic [7:0] activate_next [16];
  logic [7:0] column_next [16];
  logic [7:0] precharge_next [16];

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [7:0] activate_start;
      logic [7:0] precharge_start;
      activate_start = is_activate ? load_rc : load_rp;
      precharge_start = is_activate ? load_ras : (is_read ? load_rtp : load_wr);
      activate_next[b] = count_down({1'd0, activate_count[b]}, (bank_select[b] & (is_activate | is_precharge)) | (cmd == CMD_PREA), activate_start);
      column_next[b] = count_down({2'd0, column_count[b]}, bank_select[b] & is_activate, load_rcd);
      precharge_next[b] = count_down({1'd0, precharge_count[b]}, bank_select[b] & (is_activate | is_read | is_write), precharge_start);
    end
  end

  // GROUP AND CHANNEL COUNTERS
  logic [2:0] group_column_count [4];
  logic [4:0] group_turn_count [4];
  logic [3:0] group_activate_count [4];
  logic [7:0] group_column_next [4];
  logic [7:0] group_turn_next [4];
  logic [7:0] group_activate_next [4];
  logic [2:0] channel_column_count;
  logic [4:0] channel_turn_count;
  logic [4:0] channel_rtw_count;
  logic [3:0] channel_activate_count;
  logic [7:0] global_count;
  logic [7:0] channel_column_next;
  logic [7:0] channel_turn_next;
  logic [7:0] channel_rtw_next;
  logic [7:0] channel_activate_next;
  logic [7:0] global_next;
  logic [5:0] window_count [4];
  logic [7:0] window_next [4];
  logic [1:0] window_pointer;
  logic [1:0] window_pointer_next;

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      group_column_next[g] = count_down({5'd0, group_column_count[g]}, group_select[g] & (is_read | is_write), load_ccdl);
      group_turn_next[g] = count_down({3'd0, group_turn_count[g]}, group_select[g] & is_write, load_wtrl);
      group_activate_next[g] = count_down({4'd0, group_activate_count[g]}, group_select[g] & is_activate, load_rrdl);
    end
    channel_column_next = count_down({5'd0, channel_column_count}, is_read | is_write, load_ccds);
    channel_turn_next = count_down({3'd0, channel_turn_count}, is_write, load_wtrs);
    channel_rtw_next = count_down({3'd0, channel_rtw_count}, is_read, load_rtw);
    channel_activate_next = count_down({4'd0, channel_activate_count}, is_activate, load_rrds);
    global_next = count_down(global_count, (cmd == CMD_REF) | power_down_exit | self_refresh_exit, load_global);
    for (int w = 0; w < 4; w++) begin
      window_next[w] = count_down({2'd0, window_count[w]}, is_activate & (window_pointer == 2'(w)), load_faw);
    end
    window_pointer_next = window_pointer + {1'b0, is_activate};
  end

  // COUNTER REGISTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int b = 0; b < 16; b++) begin
        activate_count[b] <= '0;
        column_count[b] <= '0;
        precharge_count[b] <= '0;
      end
      for (int g = 0; g < 4; g++) begin
        group_column_count[g] <= '0;
        group_turn_count[g] <= '0;
        group_activate_count[g] <= '0;
        window_count[g] <= '0;
      end
      channel_column_count <= '0;
      channel_turn_count <= '0;
      channel_rtw_count <= '0;
      channel_activate_count <= '0;
      global_count <= 8'd0;
      window_pointer <= 2'd0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        activate_count[b] <= 7'(activate_next[b]);
        column_count[b] <= 6'(column_next[b]);
        precharge_count[b] <= 7'(precharge_next[b]);
      end
      for (int g = 0; g < 4; g++) begin
        group_column_count[g] <= 3'(group_column_next[g]);
        group_turn_count[g] <= 5'(group_turn_next[g]);
        group_activate_count[g] <= 4'(group_activate_next[g]);
        window_count[g] <= 6'(window_next[g]);
      end
      channel_column_count <= 3'(channel_column_next);
      channel_turn_count <= 5'(channel_turn_next);
      channel_rtw_count <= 5'(channel_rtw_next);
      channel_activate_count <= 4'(channel_activate_next);
      global_count <= global_next;
      window_pointer <= window_pointer_next;
    end
  end

  // REGISTERED READINESS
  logic [15:0] read_ready;
  logic [15:0] write_ready;
  logic [15:0] precharge_ready;
  logic [15:0] activate_ready;
  logic        window_ready;
  logic        window_after_ready;
  logic        global_ready;
  logic        all_closed_ready;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_ready <= 16'd0;
      write_ready <= 16'd0;
      precharge_ready <= 16'd0;
      activate_ready <= 16'd0;
      window_ready <= 1'b0;
      window_after_ready <= 1'b0;
      global_ready <= 1'b0;
      all_closed_ready <= 1'b0;
    end else begin
      for (int b = 0; b < 16; b++) begin
        read_ready[b] <= (column_next[b] == 8'd0) & (group_column_next[b % 4] == 8'd0) & (group_turn_next[b % 4] == 8'd0) & (channel_column_next == 8'd0) & (channel_turn_next == 8'd0) & (global_next == 8'd0);
        write_ready[b] <= (column_next[b] == 8'd0) & (group_column_next[b % 4] == 8'd0) & (channel_column_next == 8'd0) & (channel_rtw_next == 8'd0) & (global_next == 8'd0);
        precharge_ready[b] <= (precharge_next[b] == 8'd0) & (global_next == 8'd0);
        activate_ready[b] <= (activate_next[b] == 8'd0) & (group_activate_next[b % 4] == 8'd0) & (channel_activate_next == 8'd0) & (global_next == 8'd0);
      end
      window_ready <= (window_next[window_pointer_next] == 8'd0);
      window_after_ready <= (window_next[window_pointer_next + 2'd1] == 8'd0);
      global_ready <= (global_next == 8'd0);
      all_closed_ready <= 1'b1;
      for (int b = 0; b < 16; b++) begin
        if (activate_next[b] != 8'd0) begin
          all_closed_ready <= 1'b0;
        end
      end
    end
  end

  // IDLE REPORT
  // Taken from the counters of the previous cycle with no command or exit
  // loading them, so the counters are zero whenever timers_idle is high. A
  // stopped clock would freeze a running counter, so pwr_idle waits for this.
  logic counters_running;

  always_comb begin
    counters_running = (global_count != 8'd0) | (channel_column_count != 3'd0) | (channel_turn_count != 5'd0)
                     | (channel_rtw_count != 5'd0) | (channel_activate_count != 4'd0);
    for (int b = 0; b < 16; b++) begin
      counters_running = counters_running | (activate_count[b] != 7'd0) | (column_count[b] != 6'd0)
                       | (precharge_count[b] != 7'd0);
    end
    for (int g = 0; g < 4; g++) begin
      counters_running = counters_running | (group_column_count[g] != 3'd0) | (group_turn_count[g] != 5'd0)
                       | (group_activate_count[g] != 4'd0) | (window_count[g] != 6'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      timers_idle <= 1'b0;
    end else begin
      timers_idle <= ~counters_running & (cmd == CMD_NOP) & ~power_down_exit & ~self_refresh_exit;
    end
  end

  // MASK OF THE COMMAND IN FLIGHT
  // The command now on DFI is not yet in the counters. Rules of two cycles or
  // more are applied here from its decode, and a row command blocks its bank.
  logic ccdl_long;
  logic ccds_long;
  logic wtrl_long;
  logic wtrs_long;
  logic rtw_long;
  logic rrdl_long;
  logic rrds_long;
  logic rtp_long;
  logic wr_long;
  logic [15:0] same_group;
  logic [15:0] read_block;
  logic [15:0] write_block;
  logic [15:0] precharge_block;
  logic [15:0] activate_block;

  assign ccdl_long = (cfg_t_ccdl > 3'd1);
  assign ccds_long = (cfg_t_ccds > 3'd1);
  assign wtrl_long = (cfg_t_wtrl > 5'd1);
  assign wtrs_long = (cfg_t_wtrs > 5'd1);
  assign rtw_long = (cfg_t_rtw > 5'd1);
  assign rrdl_long = (cfg_t_rrdl > 4'd1);
  assign rrds_long = (cfg_t_rrds > 4'd1);
  assign rtp_long = (cfg_t_rtp > 4'd1);
  assign wr_long = (cfg_t_wr > 6'd1);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      same_group[b] = (b[1:0] == cmd_bank[1:0]);
      read_block[b] = is_all;
      write_block[b] = is_all;
      precharge_block[b] = is_all;
      activate_block[b] = is_all;
      if (is_activate | is_precharge) begin
        read_block[b] = read_block[b] | bank_select[b];
        write_block[b] = write_block[b] | bank_select[b];
        precharge_block[b] = precharge_block[b] | bank_select[b];
        activate_block[b] = activate_block[b] | bank_select[b];
      end
      if (is_activate) begin
        activate_block[b] = activate_block[b] | (same_group[b] ? rrdl_long : rrds_long);
      end
      if (is_read | is_write) begin
        read_block[b] = read_block[b] | (same_group[b] ? ccdl_long : ccds_long);
        write_block[b] = write_block[b] | (same_group[b] ? ccdl_long : ccds_long);
      end
      if (is_read) begin
        write_block[b] = write_block[b] | rtw_long;
        precharge_block[b] = precharge_block[b] | (bank_select[b] & rtp_long);
      end
      if (is_write) begin
        read_block[b] = read_block[b] | (same_group[b] ? wtrl_long : wtrs_long);
        precharge_block[b] = precharge_block[b] | (bank_select[b] & wr_long);
      end
    end
  end

  // READINESS FOR THE PICK
  logic window_now;

  assign window_now = is_activate ? window_after_ready : window_ready;
  assign read_ok = read_ready & ~read_block;
  assign write_ok = write_ready & ~write_block;
  assign precharge_ok = precharge_ready & ~precharge_block;
  assign activate_ok = activate_ready & ~activate_block & {16{window_now}};
  assign precharge_all_ok = (&precharge_ready) & ~is_all & ~is_activate & ~is_read & ~is_write & ~is_precharge;
  assign refresh_ok = all_closed_ready & global_ready & ~is_all & ~is_activate & ~is_precharge;
  assign channel_ok = global_ready & ~is_all;

endmodule
