// Slot 8 of the request queue is never released in the cycle that it is issued.
module queue_release_slot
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
  input  logic [2:0]  cfg_retry_limit,
  input  logic [15:0] read_ok,
  input  logic [15:0] write_ok,
  input  logic [15:0] precharge_ok,
  input  logic [15:0] activate_ok,
  input  logic        precharge_all_ok,
  input  logic        refresh_ok,
  input  logic        run,
  input  logic [3:0]  special_request,
  input  logic        wr_crc_valid,
  input  logic [15:0] wr_crc_sent,
  input  logic        wrcrc_valid,
  input  logic [15:0] wrcrc,
  input  logic        rd_check_valid,
  input  logic        rd_check_ok
);

  localparam int D = 24;

  // CONTROL LOOP
  // Wired as in mc_channel. The input registers, timers, power control and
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
  logic [D-1:0] release_select;
  logic         offer_valid;
  logic         offer_write;
  logic [23:0]  offer_addr;
  logic [5:0]   offer_index;
  logic [1:0]   room;
  logic         tracker_empty;
  logic         replay_take;
  logic         special_fire;
  logic [3:0]   cmd;
  logic [3:0]   cmd_bank;
  logic [13:0]  cmd_row;
  logic [5:0]   cmd_column;
  logic [5:0]   cmd_index;
  logic         cmd_replay;
  logic         write_mode;
  logic         head_conflict;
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

  mc_replay_tracker #(
    .QUEUE_DEPTH (D)
  ) u_tracker (
    .clk                (clk),
    .rst_n              (rst_n),
    .cfg_retry_limit    (cfg_retry_limit),
    .push_valid         ((cmd == CMD_RD) | (cmd == CMD_WR)),
    .push_write         (cmd == CMD_WR),
    .push_replay        (cmd_replay),
    .push_addr          ({cmd_row, cmd_bank[3:2], cmd_column, cmd_bank[1:0]}),
    .push_index         (cmd_index),
    .push_slot          (issued_slot),
    .push_hold          (issued_hold),
    .wr_crc_valid       (wr_crc_valid),
    .wr_crc_sent        (wr_crc_sent),
    .wrcrc_valid        (wrcrc_valid),
    .wrcrc              (wrcrc),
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
    .rret_valid         (),
    .rret_index         (),
    .rret_error         (),
    .wbuf_release_valid (),
    .wbuf_release_index (),
    .wbuf_release_error ()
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

  // INDUCTIVE STRENGTHENING
  // The release count with issued[8] stuck at 0 differs from u_queue's only
  // when slot 8 is released while it is also the slot just issued. These
  // facts about the replay tracker's lists and slot 8 rule that out, and
  // together they are meant to be inductive.
  function automatic logic [4:0] position(input logic [23:0] one_hot);
    position = 5'd0;
    for (int e = 0; e < 24; e++) begin
      if (one_hot[e]) begin
        position = 5'(e);
      end
    end
  endfunction

  function automatic logic [5:0] distance(input logic [4:0] from, input logic [4:0] to);
    distance = (to >= from) ? {1'b0, to - from} : 6'({1'b0, to} + 6'd24 - {1'b0, from});
  endfunction

  function automatic logic [4:0] ring_add(input logic [4:0] from, input logic [5:0] steps);
    logic [6:0] sum;
    sum = {2'b0, from} + {1'b0, steps};
    ring_add = (sum >= 7'd24) ? 5'(sum - 7'd24) : 5'(sum);
  endfunction

  logic [4:0] head_at [2];
  logic [4:0] check_at [2];
  logic [4:0] tail_at [2];
  logic [5:0] listed [2];
  logic [5:0] decided [2];
  logic       live [2][24];
  logic [5:0] live_count;
  logic cmd_is_column;

  assign cmd_is_column = (cmd == CMD_RD) | (cmd == CMD_WR);

  always_comb begin
    live_count = 6'd0;
    for (int k = 0; k < 2; k++) begin
      head_at[k] = position(u_tracker.head[k]);
      check_at[k] = position(u_tracker.check[k]);
      tail_at[k] = position(u_tracker.tail[k]);
      listed[k] = u_tracker.count[k];
      decided[k] = distance(head_at[k], check_at[k]);
      if (decided[k] == 6'd0 && listed[k] == 6'd24 && |(u_tracker.head[k] & u_tracker.checked[k])) begin
        decided[k] = 6'd24;
      end
      for (int e = 0; e < 24; e++) begin
        live[k][e] = u_tracker.valid[k][e] & u_tracker.hold[k][e] & (u_tracker.slot[k][e] == 6'd8)
                     & ~(u_tracker.checked[k][e] & ~u_tracker.failed[k][e]);
        live_count = live_count + {5'd0, live[k][e]};
      end
    end
  end

  always_comb begin
    if (started) begin
      for (int k = 0; k < 2; k++) begin
        assert ($countones(u_tracker.head[k]) == 1);
        assert ($countones(u_tracker.check[k]) == 1);
        assert ($countones(u_tracker.tail[k]) == 1);
        assert (listed[k] <= 6'd24);
        assert (tail_at[k] == ring_add(head_at[k], listed[k]));
        assert (decided[k] <= listed[k]);
        for (int e = 0; e < 24; e++) begin
          assert (u_tracker.valid[k][e] == (distance(head_at[k], 5'(e)) < listed[k]));
          if (u_tracker.valid[k][e]) begin
            assert (u_tracker.checked[k][e] == (distance(head_at[k], 5'(e)) < decided[k]));
          end
          if (u_tracker.valid[k][e] && !u_tracker.checked[k][e]) begin
            assert (!u_tracker.failed[k][e]);
          end
        end
        if (u_tracker.room[k]) begin
          assert (listed[k] <= 6'd22);
        end
        if (cmd_is_column && !cmd_replay && (cmd == CMD_WR) == k[0]) begin
          assert (listed[k] <= 6'd23);
        end
        assert (u_tracker.replaying[k] == (cmd_replay && (cmd == CMD_WR) == k[0] && cmd_is_column));
        if (u_tracker.replaying[k]) begin
          assert (|(u_tracker.head[k] & u_tracker.valid[k] & u_tracker.checked[k] & u_tracker.failed[k]));
        end
      end
      if (u_tracker.compare_valid) begin
        assert (decided[1] < listed[1]);
      end
      assert (!cmd_replay || cmd_is_column);
      assert (live_count <= 6'd1);
      if (live_count != 6'd0) begin
        assert (u_queue.occupied[8] && !u_queue.queued[8] && !u_queue.issued[8]);
      end
      if (release_select[8]) begin
        assert (u_queue.occupied[8] && !u_queue.queued[8] && !u_queue.issued[8] && live_count == 6'd0);
      end
      if (u_queue.queued[8] || u_queue.issued[8]) begin
        assert (u_queue.occupied[8]);
      end
      assert (!(u_queue.queued[8] && u_queue.issued[8]));
      assert ($countones(u_queue.issued) <= 1);
    end
  end

  // CUT POINTS
  // The proof script cuts the eligibility vectors, the winner and the mode
  // register of the scheduler, the dependency test of the queue and the
  // tracker's CRC compare, retry test and offered address, so they take any
  // value in each cycle. These are the only facts about them that the proof
  // keeps. pick_order.sv proves the winner's.
  always_comb begin
    assume ((u_scheduler.winner & ~u_scheduler.eligible) == '0);
    assume ($countones(u_scheduler.winner) <= 1);
    if (|u_scheduler.eligible) begin
      assume (|u_scheduler.winner);
    end
    for (int i = 0; i < D; i++) begin
      if (u_scheduler.column_eligible[i]) begin
        assume (run && entry_queued[i] && entry_write[i] == write_mode && (write_mode ? room[1] : room[0]));
      end
      if (u_scheduler.row_eligible[i]) begin
        assume (run && entry_queued[i] && entry_write[i] == write_mode);
      end
    end
  end

  // SLOT 8 NEVER RELEASED AS IT IS ISSUED
  always_comb begin
    assert (!(release_select[8] && u_queue.occupied[8] && u_queue.issued[8]));
  end

endmodule
