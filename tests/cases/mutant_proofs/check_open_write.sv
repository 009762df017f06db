// Replay tracker beside its copy in which check_open[1] takes any value.
module check_open_write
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
  input  logic        lookup_write
);

  localparam int D = 24;

  // TRACKERS
  // Every input is shared. check_open[1] is computed but read by nothing, so
  // any mutant confined to it must leave every output and register as it is.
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
  always_comb begin
    assert (mutant_outputs == tracker_outputs);
    assert (mutant_empty == tracker_empty);
    assert (mutant_release == tracker_release);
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
  end

endmodule
