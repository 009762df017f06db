// Request queue and its mutant side by side in the partition's control loop.
module queue_release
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

  // MUTANT
  // Same inputs as u_queue. It must match u_queue in every output and
  // register, so it can stand in its place in the loop.
  logic [D-1:0] mutant_queued;
  logic [D-1:0] mutant_write;
  logic [D-1:0] mutant_hit;
  logic [D-1:0] mutant_free;
  logic [23:0]  mutant_addr [D];
  logic [5:0]   mutant_index [D];
  logic [D-1:0] mutant_older [D];
  logic [15:0]  mutant_bank_open;
  logic [13:0]  mutant_bank_row [16];
  logic [15:0]  mutant_bank_read_hit;
  logic [15:0]  mutant_bank_write_hit;
  logic [15:0]  mutant_bank_read_hit_next;
  logic [15:0]  mutant_bank_write_hit_next;
  logic         mutant_read_miss_next;
  logic         mutant_write_miss_next;
  logic [5:0]   mutant_read_count;
  logic [5:0]   mutant_write_count;
  logic [5:0]   mutant_occupancy;
  logic         mutant_issued_valid;
  logic [5:0]   mutant_issued_slot;
  logic         mutant_issued_hold;

  mc_request_queue_mutant #(
    .QUEUE_DEPTH (D)
  ) u_mutant (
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
    .entry_queued   (mutant_queued),
    .entry_write    (mutant_write),
    .entry_hit      (mutant_hit),
    .entry_free     (mutant_free),
    .entry_addr     (mutant_addr),
    .entry_index    (mutant_index),
    .entry_older    (mutant_older),
    .bank_open      (mutant_bank_open),
    .bank_row       (mutant_bank_row),
    .bank_read_hit  (mutant_bank_read_hit),
    .bank_write_hit (mutant_bank_write_hit),
    .bank_read_hit_next  (mutant_bank_read_hit_next),
    .bank_write_hit_next (mutant_bank_write_hit_next),
    .read_miss_next      (mutant_read_miss_next),
    .write_miss_next     (mutant_write_miss_next),
    .read_count     (mutant_read_count),
    .write_count    (mutant_write_count),
    .occupancy      (mutant_occupancy),
    .issued_valid   (mutant_issued_valid),
    .issued_slot    (mutant_issued_slot),
    .issued_hold    (mutant_issued_hold)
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

  // SLOT 8 NEVER RELEASED AS IT IS ISSUED
  // Proved of u_queue in this loop by queue_release_slot.sv. Here it is
  // taken as given, and the mutant must then match u_queue.
  always_comb begin
    assume (!(release_select[8] && u_queue.occupied[8] && u_queue.issued[8]));
  end

  // EQUAL OUTPUTS AND REGISTERS
  always_comb begin
    assert (mutant_queued == entry_queued);
    assert (mutant_write == entry_write);
    assert (mutant_hit == entry_hit);
    assert (mutant_free == entry_free);
    assert (mutant_addr == entry_addr);
    assert (mutant_index == entry_index);
    assert (mutant_older == entry_older);
    assert (mutant_bank_open == bank_open);
    assert (mutant_bank_row == bank_row);
    assert (mutant_bank_read_hit == bank_read_hit);
    assert (mutant_bank_write_hit == bank_write_hit);
    assert (mutant_bank_read_hit_next == bank_read_hit_next);
    assert (mutant_bank_write_hit_next == bank_write_hit_next);
    assert (mutant_read_miss_next == read_miss_next);
    assert (mutant_write_miss_next == write_miss_next);
    assert (mutant_read_count == read_count);
    assert (mutant_write_count == write_count);
    assert (mutant_occupancy == occupancy);
    assert (mutant_issued_valid == issued_valid);
    assert (mutant_issued_slot == issued_slot);
    assert (mutant_issued_hold == issued_hold);
    assert (u_mutant.occupied == u_queue.occupied);
    assert (u_mutant.issued == u_queue.issued);
    assert (u_mutant.age == u_queue.age);
    assert (u_mutant.conflict == u_queue.conflict);
  end

endmodule
