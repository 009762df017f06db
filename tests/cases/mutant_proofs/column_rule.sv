// The scheduler sends a RD or WR only to a bank that was ready at its pick.
module column_rule
  import mc_pkg::*;
(
  input  logic        clk,
  input  logic        rst_n,
  input  logic        head_valid,
  input  logic        head_write,
  input  logic [23:0] head_addr,
  input  logic [5:0]  head_index,
  input  logic [5:0]  cfg_wm_high,
  input  logic [5:0]  cfg_wm_low,
  input  logic [7:0]  cfg_write_age,
  input  logic [3:0]  cfg_turnaround_ratio,
  input  logic [4:0]  cfg_hit_cap,
  input  logic [4:0]  cfg_t_rtw,
  input  logic [4:0]  cfg_t_wtrs,
  input  logic [15:0] read_ok,
  input  logic [15:0] write_ok,
  input  logic [15:0] precharge_ok,
  input  logic [15:0] activate_ok,
  input  logic        precharge_all_ok,
  input  logic        refresh_ok,
  input  logic        run,
  input  logic [3:0]  special_request,
  input  logic        offer_valid,
  input  logic        offer_write,
  input  logic [23:0] offer_addr,
  input  logic [5:0]  offer_index,
  input  logic [1:0]  room,
  input  logic [23:0] release_select,
  input  logic        head_conflict
);

  localparam int D = 24;

  // CONTROL LOOP
  // Wired as in mc_channel. The replay tracker, timers, power control and
  // data paths are left out, so their outputs here take any value.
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
  logic [5:0]   occupancy;
  logic         issued_valid;
  logic [5:0]   issued_slot;
  logic         issued_hold;
  logic         issue_valid;
  logic [D-1:0] issue_select;
  logic         replay_take;
  logic         special_fire;
  logic [3:0]   cmd;
  logic [3:0]   cmd_bank;
  logic [13:0]  cmd_row;
  logic [5:0]   cmd_column;
  logic [5:0]   cmd_index;
  logic         cmd_replay;
  logic         write_mode;
  logic         enqueue;

  assign enqueue = head_valid & ~head_conflict & (occupancy != 6'(D));

  mc_request_queue #(
    .QUEUE_DEPTH (D)
  ) u_queue (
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

  mc_scheduler #(
    .QUEUE_DEPTH (D)
  ) u_scheduler (
    .clk                  (clk),
    .rst_n                (rst_n),
    .cfg_wm_high          (cfg_wm_high),
    .cfg_wm_low           (cfg_wm_low),
    .cfg_write_age        (cfg_write_age),
    .cfg_turnaround_ratio (cfg_turnaround_ratio),
    .cfg_hit_cap          (cfg_hit_cap),
    .cfg_t_rtw            (cfg_t_rtw),
    .cfg_t_wtrs           (cfg_t_wtrs),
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
    .bank_read_hit_next  (bank_read_hit_next),
    .bank_write_hit_next (bank_write_hit_next),
    .read_miss_next      (read_miss_next),
    .write_miss_next     (write_miss_next),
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

  // ONE WINNER
  // The proof script cuts the winner. pick_order.sv proves these facts of it.
  always_comb begin
    assume ((u_scheduler.winner & ~u_scheduler.eligible) == '0);
    assume ($countones(u_scheduler.winner) <= 1);
    if (|u_scheduler.eligible) begin
      assume (|u_scheduler.winner);
    end
  end

  // COLUMN RULE
  logic [15:0] last_read_ok;
  logic [15:0] last_write_ok;

  always_ff @(posedge clk) begin
    last_read_ok <= read_ok;
    last_write_ok <= write_ok;
  end

  always_comb begin
    if (started) begin
      if (cmd == CMD_RD) begin
        assert (last_read_ok[cmd_bank]);
      end
      if (cmd == CMD_WR) begin
        assert (last_write_ok[cmd_bank]);
      end
    end
  end

endmodule
