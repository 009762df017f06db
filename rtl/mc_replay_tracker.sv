// Issued column commands held in issue order until their CRC is checked.
module mc_replay_tracker
  import mc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24,
  parameter int TRACK_DEPTH = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [2:0]             cfg_retry_limit,
  input  logic                   push_valid,        // column command on DFI
  input  logic                   push_write,
  input  logic                   push_replay,
  input  logic [23:0]            push_addr,
  input  logic [5:0]             push_index,
  input  logic [5:0]             push_slot,
  input  logic                   push_hold,
  input  logic                   wr_crc_valid,
  input  logic [15:0]            wr_crc_sent,
  input  logic                   wrcrc_valid,       // partition input register
  input  logic [15:0]            wrcrc,
  input  logic                   rd_check_valid,
  input  logic                   rd_check_ok,
  input  logic                   replay_take,       // pick chose the offer
  input  logic                   write_mode,
  output logic                   offer_valid,
  output logic                   offer_write,
  output logic [23:0]            offer_addr,
  output logic [5:0]             offer_index,
  input  logic [23:0]            lookup_addr,
  input  logic                   lookup_write,
  output logic                   lookup_conflict,
  output logic [1:0]             room,              // [0] reads, [1] writes
  output logic                   empty,
  output logic [QUEUE_DEPTH-1:0] release_select,
  output logic                   rret_valid,
  output logic [5:0]             rret_index,
  output logic                   rret_error,
  output logic                   wbuf_release_valid,
  output logic [5:0]             wbuf_release_index,
  output logic                   wbuf_release_error
);

  localparam int T = TRACK_DEPTH;

  // Pointers are one-hot rings, so every entry read is an AND-OR.
  function automatic logic [T-1:0] step(input logic [T-1:0] pointer);
    step = {pointer[T-2:0], pointer[T-1]};
  endfunction

  // ENTRIES, INDEXED BY KIND (0 READ, 1 WRITE)
  logic [T-1:0] valid [2];
  logic [T-1:0] checked [2];
  logic [T-1:0] failed [2];
  logic [T-1:0] hold [2];
  logic [23:0]  addr [2][T];
  logic [5:0]   index [2][T];
  logic [5:0]   slot [2][T];
  logic [2:0]   retries [2][T];
  logic [15:0]  sent_crc [T];
  logic [T-1:0] head [2];
  logic [T-1:0] check [2];
  logic [T-1:0] tail [2];
  logic [T-1:0] sent;
  logic [5:0]   count [2];
  logic [1:0]   replaying;

  // HEAD AND CHECK ENTRIES
  logic [23:0] head_addr [2];
  logic [5:0]  head_index [2];
  logic [5:0]  head_slot [2];
  logic [2:0]  head_retries [2];
  logic [1:0]  head_hold;
  logic [1:0]  head_done;
  logic [1:0]  head_failed;
  logic [5:0]  check_index [2];
  logic [5:0]  check_slot [2];
  logic [2:0]  check_retries [2];
  logic [1:0]  check_hold;
  logic [1:0]  check_open;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      head_addr[k] = 24'd0;
      head_index[k] = 6'd0;
      head_slot[k] = 6'd0;
      head_retries[k] = 3'd0;
      head_hold[k] = 1'b0;
      head_done[k] = 1'b0;
      head_failed[k] = 1'b0;
      check_index[k] = 6'd0;
      check_slot[k] = 6'd0;
      check_retries[k] = 3'd0;
      check_hold[k] = 1'b0;
      check_open[k] = 1'b0;
      for (int e = 0; e < T; e++) begin
        head_addr[k] = head_addr[k] | (addr[k][e] & {24{head[k][e]}});
        head_index[k] = head_index[k] | (index[k][e] & {6{head[k][e]}});
        head_slot[k] = head_slot[k] | (slot[k][e] & {6{head[k][e]}});
        head_retries[k] = head_retries[k] | (retries[k][e] & {3{head[k][e]}});
        head_hold[k] = head_hold[k] | (hold[k][e] & head[k][e]);
        head_done[k] = head_done[k] | (valid[k][e] & checked[k][e] & ~failed[k][e] & head[k][e]);
        head_failed[k] = head_failed[k] | (valid[k][e] & checked[k][e] & failed[k][e] & head[k][e]);
        check_index[k] = check_index[k] | (index[k][e] & {6{check[k][e]}});
        check_slot[k] = check_slot[k] | (slot[k][e] & {6{check[k][e]}});
        check_retries[k] = check_retries[k] | (retries[k][e] & {3{check[k][e]}});
        check_hold[k] = check_hold[k] | (hold[k][e] & check[k][e]);
        check_open[k] = check_open[k] | (valid[k][e] & ~checked[k][e] & check[k][e]);
      end
    end
  end

  // WRITE CRC COMPARE
  // Back-to-back CRCs compare against the entry after the one being decided.
  logic         compare_valid;
  logic         compare_fail;
  logic [T-1:0] compare_entry;
  logic         compare_open;
  logic [15:0]  compare_crc;

  assign compare_entry = compare_valid ? step(check[1]) : check[1];

  always_comb begin
    compare_open = 1'b0;
    compare_crc = 16'd0;
    for (int e = 0; e < T; e++) begin
      compare_open = compare_open | (valid[1][e] & ~checked[1][e] & compare_entry[e]);
      compare_crc = compare_crc | (sent_crc[e] & {16{compare_entry[e]}});
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      compare_valid <= 1'b0;
      compare_fail <= 1'b0;
    end else begin
      compare_valid <= wrcrc_valid & compare_open;
      compare_fail <= (wrcrc != compare_crc);
    end
  end

  // RESULTS
  logic [1:0] result_valid;
  logic [1:0] result_fail;
  logic [1:0] result_final;
  logic [1:0] result_error;

  assign result_valid[0] = rd_check_valid & check_open[0];
  assign result_fail[0] = ~rd_check_ok;
  assign result_valid[1] = compare_valid;
  assign result_fail[1] = compare_fail;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      result_error[k] = result_fail[k] & (check_retries[k] >= cfg_retry_limit);
      result_final[k] = result_valid[k] & (~result_fail[k] | result_error[k]);
    end
  end

  // OFFER
  // The kind of the current mode goes first, so a failed command of the other
  // kind never hides one that could issue now.
  logic [1:0] offer_kind;
  logic       offer_is_write;

  assign offer_kind = head_failed & ~replaying;
  assign offer_is_write = write_mode ? offer_kind[1] : (offer_kind[1] & ~offer_kind[0]);
  assign offer_valid = |offer_kind;
  assign offer_write = offer_is_write;
  assign offer_addr = offer_is_write ? head_addr[1] : head_addr[0];
  assign offer_index = offer_is_write ? head_index[1] : head_index[0];

  // POP AND PUSH
  logic [1:0] push;
  logic [1:0] replay_pop;
  logic [1:0] retire_pop;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      push[k] = push_valid & (push_write == k[0]);
      replay_pop[k] = push[k] & push_replay;
      retire_pop[k] = ~replay_pop[k] & head_done[k];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        valid[k] <= '0;
        head[k] <= T'(1);
        check[k] <= T'(1);
        tail[k] <= T'(1);
        count[k] <= 6'd0;
      end
      sent <= T'(1);
      replaying <= 2'b00;
    end else begin
      for (int k = 0; k < 2; k++) begin
        valid[k] <= (valid[k] & ~(head[k] & {T{replay_pop[k] | retire_pop[k]}})) | (tail[k] & {T{push[k]}});
        if (replay_pop[k] | retire_pop[k]) begin
          head[k] <= step(head[k]);
        end
        if (push[k]) begin
          tail[k] <= step(tail[k]);
        end
        if (result_valid[k]) begin
          check[k] <= step(check[k]);
        end
        if (push[k] & ~replay_pop[k] & ~retire_pop[k]) begin
          count[k] <= count[k] + 6'd1;
        end else if (~push[k] & retire_pop[k]) begin
          count[k] <= count[k] - 6'd1;
        end
        if (replay_take & (offer_is_write == k[0])) begin
          replaying[k] <= 1'b1;
        end else if (replay_pop[k]) begin
          replaying[k] <= 1'b0;
        end
      end
      if (wr_crc_valid) begin
        sent <= step(sent);
      end
    end
  end

  // ENTRY FIELDS
  // A replayed command leaves the head and is written again at the tail.
  logic [23:0] new_addr [2];
  logic [5:0]  new_index [2];
  logic [5:0]  new_slot [2];
  logic [2:0]  new_retries [2];
  logic [1:0]  new_hold;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      new_addr[k] = push_replay ? head_addr[k] : push_addr;
      new_index[k] = push_replay ? head_index[k] : push_index;
      new_slot[k] = push_replay ? head_slot[k] : push_slot;
      new_retries[k] = push_replay ? head_retries[k] + 3'd1 : 3'd0;
      new_hold[k] = push_replay ? head_hold[k] : push_hold;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int e = 0; e < T; e++) begin
        if (push[k] & tail[k][e]) begin
          checked[k][e] <= 1'b0;
          failed[k][e] <= 1'b0;
          addr[k][e] <= new_addr[k];
          index[k][e] <= new_index[k];
          slot[k][e] <= new_slot[k];
          retries[k][e] <= new_retries[k];
          hold[k][e] <= new_hold[k];
        end
        if (result_valid[k] & check[k][e]) begin
          checked[k][e] <= 1'b1;
          failed[k][e] <= ~result_final[k];
        end
      end
    end
    for (int e = 0; e < T; e++) begin
      if (wr_crc_valid & sent[e]) begin
        sent_crc[e] <= wr_crc_sent;
      end
    end
  end

  // RELEASE OUTPUTS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rret_valid <= 1'b0;
      rret_index <= 6'd0;
      rret_error <= 1'b0;
      wbuf_release_valid <= 1'b0;
      wbuf_release_index <= 6'd0;
      wbuf_release_error <= 1'b0;
      release_select <= '0;
    end else begin
      rret_valid <= result_final[0];
      rret_index <= check_index[0];
      rret_error <= result_error[0];
      wbuf_release_valid <= result_final[1];
      wbuf_release_index <= check_index[1];
      wbuf_release_error <= result_error[1];
      for (int i = 0; i < QUEUE_DEPTH; i++) begin
        release_select[i] <= ((result_final[0] & check_hold[0]) && check_slot[0] == 6'(i)) || ((result_final[1] & check_hold[1]) && check_slot[1] == 6'(i));
      end
    end
  end

  // SAME-ADDRESS LOOKUP
  // A request that meets a tracked command to its address, with a write on
  // either side, waits at the partition input until that command is done.
  always_comb begin
    lookup_conflict = 1'b0;
    for (int e = 0; e < T; e++) begin
      if (valid[1][e] && addr[1][e] == lookup_addr) begin
        lookup_conflict = 1'b1;
      end
      if (lookup_write && valid[0][e] && addr[0][e] == lookup_addr) begin
        lookup_conflict = 1'b1;
      end
    end
  end

  // STATUS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 2'b00;
      empty <= 1'b1;
    end else begin
      for (int k = 0; k < 2; k++) begin
        room[k] <= (count[k] + {5'd0, push[k]} <= 6'(T - 2));
      end
      empty <= ~|{valid[0], valid[1], push};
    end
  end

  // WRITE CRC DECISION TIME
  // A mismatch at the port must be offered to the pick within four cycles:
  // input register, compare register, tracker state, pick.
  property write_replay_in_time;
    @(posedge clk) disable iff (!rst_n)
    (compare_valid && compare_fail && (head[1] == check[1]) && (check_retries[1] < cfg_retry_limit) && !replaying[1])
    |=> offer_kind[1];
  endproperty

  assert property (write_replay_in_time);

  // NO OVERFLOW
  property read_list_room;
    @(posedge clk) disable iff (!rst_n)
    !(push[0] && !replay_pop[0] && !retire_pop[0] && count[0] == 6'(T));
  endproperty

  property write_list_room;
    @(posedge clk) disable iff (!rst_n)
    !(push[1] && !replay_pop[1] && !retire_pop[1] && count[1] == 6'(T));
  endproperty

  assert property (read_list_room);
  assert property (write_list_room);

endmodule
