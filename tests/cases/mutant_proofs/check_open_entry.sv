// Replay tracker beside its copy with bit 14 of check[0] stuck at 1 in check_open.
module check_open_entry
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
  // Every input is shared, and the pick's rules for pushes and replays are
  // assumed below as mc_scheduler keeps them.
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

  // THE PICK
  // A replay is pushed in the cycle after the pick took the offer, as the
  // kind offered. Any other RD or WR of a kind needs that kind's room at its
  // pick. The pick takes an offer only while one is made, and the command
  // register that carries a pick is cleared by reset.
  logic       took;
  logic       took_write;
  logic [1:0] last_room;
  logic       picked;

  always_ff @(posedge clk) begin
    took <= rst_n & replay_take;
    took_write <= tracker_outputs[1];
    last_room <= tracker_outputs[34:33];
    picked <= rst_n;
  end

  always_comb begin
    if (started) begin
      if (!picked) begin
        assume (!push_valid);
      end
      assume (push_replay == took);
      if (took) begin
        assume (push_valid && push_write == took_write);
      end
      if (push_valid && !push_replay) begin
        assume (push_write ? last_room[1] : last_room[0]);
      end
    end else begin
      assume (!push_valid && !push_replay);
    end
    if (replay_take) begin
      assume (tracker_outputs[0]);
    end
  end

  // INDUCTIVE STRENGTHENING
  // The lists of the tracker as rings: entries from head to tail are valid,
  // those from head to check are checked, and only checked ones failed.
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

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_at[k] = position(u_tracker.head[k]);
      check_at[k] = position(u_tracker.check[k]);
      tail_at[k] = position(u_tracker.tail[k]);
      listed[k] = u_tracker.count[k];
      decided[k] = distance(head_at[k], check_at[k]);
      if (decided[k] == 6'd0 && listed[k] == 6'd24 && |(u_tracker.head[k] & u_tracker.checked[k])) begin
        decided[k] = 6'd24;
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
        if (push_valid && !push_replay && push_write == k[0]) begin
          assert (listed[k] <= 6'd23);
        end
        assert (u_tracker.replaying[k] == (took && took_write == k[0]));
        if (u_tracker.replaying[k]) begin
          assert (|(u_tracker.head[k] & u_tracker.valid[k] & u_tracker.checked[k] & u_tracker.failed[k]));
        end
      end
      if (u_tracker.compare_valid) begin
        assert (decided[1] < listed[1]);
      end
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
