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
  localparam int W = 2;            // entries passed in one step behind a waiting failure

  // Pointers are one-hot rings, so every entry read is an AND-OR.
  function automatic logic [T-1:0] step(input logic [T-1:0] pointer);
    step = {pointer[T-2:0], pointer[T-1]};
  endfunction

  function automatic logic [T-1:0] step_back(input logic [T-1:0] pointer);
    step_back = {pointer[0], pointer[T-1:1]};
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
  logic [1:0]   pushed;            // pushed at the last edge
  logic         read_pushed_before;
  logic [5:0]   replay_slot;       // fields of the replay in the command register
  logic         replay_hold;
  logic [2:0]   replay_retries;

  // RECENT ENTRIES
  // A return is matched only against commands that were on DFI before the
  // cycle in which it was on the port. A read return reaches rd_check_valid two
  // edges after the port and a write CRC reaches the compare one edge after,
  // so the reads of the last two pushes and the write of the last push are
  // left out.
  logic [T-1:0] recent [2];

  assign recent[1] = step_back(tail[1]) & {T{pushed[1]}};
  assign recent[0] = (step_back(tail[0]) & {T{pushed[0] | read_pushed_before}}) | (step_back(step_back(tail[0])) & {T{pushed[0] & read_pushed_before}});

  // HEAD AND CHECK ENTRIES
  logic [23:0] head_addr [2];
  logic [5:0]  head_index [2];
  logic [5:0]  head_slot [2];
  logic [2:0]  head_retries [2];
  logic [1:0]  head_hold;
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
        head_failed[k] = head_failed[k] | (valid[k][e] & checked[k][e] & failed[k][e] & head[k][e]);
        check_index[k] = check_index[k] | (index[k][e] & {6{check[k][e]}});
        check_slot[k] = check_slot[k] | (slot[k][e] & {6{check[k][e]}});
        check_retries[k] = check_retries[k] | (retries[k][e] & {3{check[k][e]}});
        check_hold[k] = check_hold[k] | (hold[k][e] & check[k][e]);
        check_open[k] = check_open[k] | (valid[k][e] & ~checked[k][e] & ~recent[k][e] & check[k][e]);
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
      compare_open = compare_open | (valid[1][e] & ~checked[1][e] & ~recent[1][e] & compare_entry[e]);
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

  assign offer_kind = head_failed;
  assign offer_is_write = write_mode ? offer_kind[1] : (offer_kind[1] & ~offer_kind[0]);
  assign offer_valid = |offer_kind;
  assign offer_write = offer_is_write;
  assign offer_addr = offer_is_write ? head_addr[1] : head_addr[0];
  assign offer_index = offer_is_write ? head_index[1] : head_index[0];

  // POP AND PUSH
  // When a list has no failed entry, or only the one that the pick takes in
  // this cycle, every checked entry is done with, so the head moves straight
  // to the check pointer. A failure decided in this cycle then heads the list
  // in the next one, however far the head had fallen behind. Behind a failed
  // entry that still waits, the head passes up to W finished entries a cycle.
  // A taken entry leaves the list at the edge that loads its command.
  logic [1:0]   push;
  logic [1:0]   take;
  logic [T-1:0] pop [2];
  logic [T-1:0] head_next [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [T-1:0] stop;
      logic [T-1:0] ahead [W+1];
      logic [W:0]   ahead_stop;
      logic         others_wait;
      logic [T-1:0] rest_next;
      logic [T-1:0] rest_pop;
      logic [T-1:0] leave_next;
      logic [T-1:0] leave_pop;
      logic         rest_found;
      logic         leave_found;
      push[k] = push_valid & (push_write == k[0]);
      take[k] = replay_take & (offer_is_write == k[0]);
      stop = ~(valid[k] & checked[k] & ~failed[k]);
      others_wait = |(valid[k] & checked[k] & failed[k] & ~head[k]);

      // Entries ahead of the head
      ahead[0] = head[k];
      for (int d = 1; d <= W; d++) begin
        ahead[d] = step(ahead[d-1]);
      end
      for (int d = 0; d <= W; d++) begin
        ahead_stop[d] = |(stop & ahead[d]);
      end

      // Head not taken: rest on the first entry that is not finished
      rest_next = ahead[W];
      rest_pop = '0;
      rest_found = 1'b0;
      for (int d = 0; d < W; d++) begin
        if (!rest_found && ahead_stop[d]) begin
          rest_next = ahead[d];
          rest_found = 1'b1;
        end
        if (!rest_found) begin
          rest_pop = rest_pop | ahead[d];
        end
      end
      if (!others_wait && !head_failed[k]) begin
        rest_next = check[k];
        rest_pop = valid[k] & checked[k];
      end

      // Head taken: it leaves with the finished entries after it
      leave_next = ahead[W];
      leave_pop = ahead[0];
      leave_found = 1'b0;
      for (int d = 1; d < W; d++) begin
        if (!leave_found && ahead_stop[d]) begin
          leave_next = ahead[d];
          leave_found = 1'b1;
        end
        if (!leave_found) begin
          leave_pop = leave_pop | ahead[d];
        end
      end
      if (!others_wait) begin
        leave_next = check[k];
        leave_pop = valid[k] & checked[k];
      end

      head_next[k] = take[k] ? leave_next : rest_next;
      pop[k] = take[k] ? leave_pop : rest_pop;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int k = 0; k < 2; k++) begin
        valid[k] <= '0;
        head[k] <= T'(1);
        check[k] <= T'(1);
        tail[k] <= T'(1);
      end
      sent <= T'(1);
      pushed <= 2'b00;
      read_pushed_before <= 1'b0;
    end else begin
      for (int k = 0; k < 2; k++) begin
        valid[k] <= (valid[k] & ~pop[k]) | (tail[k] & {T{push[k]}});
        head[k] <= head_next[k];
        if (push[k]) begin
          tail[k] <= step(tail[k]);
        end
        if (result_valid[k]) begin
          check[k] <= step(check[k]);
        end
      end
      if (wr_crc_valid) begin
        sent <= step(sent);
      end
      pushed <= push;
      read_pushed_before <= pushed[0];
    end
  end

  // The replay leaves its entry when taken, so its fields wait here for the
  // command register.
  always_ff @(posedge clk) begin
    if (replay_take) begin
      replay_slot <= offer_is_write ? head_slot[1] : head_slot[0];
      replay_hold <= offer_is_write ? head_hold[1] : head_hold[0];
      replay_retries <= offer_is_write ? head_retries[1] : head_retries[0];
    end
  end

  // ENTRY FIELDS
  // A replayed command is written again at the tail.
  logic [5:0] new_slot;
  logic [2:0] new_retries;
  logic       new_hold;

  assign new_slot = push_replay ? replay_slot : push_slot;
  assign new_retries = push_replay ? replay_retries + 3'd1 : 3'd0;
  assign new_hold = push_replay ? replay_hold : push_hold;

  always_ff @(posedge clk) begin
    for (int k = 0; k < 2; k++) begin
      for (int e = 0; e < T; e++) begin
        if (push[k] & tail[k][e]) begin
          checked[k][e] <= 1'b0;
          failed[k][e] <= 1'b0;
          addr[k][e] <= push_addr;
          index[k][e] <= push_index;
          slot[k][e] <= new_slot;
          retries[k][e] <= new_retries;
          hold[k][e] <= new_hold;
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
  // either side, waits at the partition input until that command is done. A
  // replay in the command register has left its entry, so it is compared here.
  always_comb begin
    lookup_conflict = push_valid & push_replay & (push_write | lookup_write) & (push_addr == lookup_addr);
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
  // Valid entries run from the head to the tail without a gap, so a list has
  // room for two more, or three with a push, when that many entries from the
  // tail on are free.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      room <= 2'b00;
      empty <= 1'b1;
    end else begin
      for (int k = 0; k < 2; k++) begin
        room[k] <= ~|(valid[k] & (tail[k] | step(tail[k]) | (step(step(tail[k])) & {T{push[k]}})));
      end
      empty <= ~|{valid[0], valid[1], push};
    end
  end

  // REPLAY DECISION TIME
  // A failed command is offered in the cycle after its result, so a write CRC
  // mismatch at the port reaches the pick within four cycles: input register,
  // compare register, tracker state, pick. Only an older failed entry of the
  // same list that the pick has not taken can delay it.
  logic [1:0] replay_due;

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      replay_due[k] = result_valid[k] & result_fail[k] & ~result_error[k] & ~|(valid[k] & checked[k] & failed[k] & ~(head[k] & {T{take[k]}}));
    end
  end

  property write_replay_in_time;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    replay_due[1] |=> offer_kind[1] && (head[1] == $past(check[1]));
  endproperty

  property read_replay_in_time;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    replay_due[0] |=> offer_kind[0] && (head[0] == $past(check[0]));
  endproperty

  assert property (write_replay_in_time);
  assert property (read_replay_in_time);

  // NO OVERFLOW
  property read_list_room;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(push[0] && |(tail[0] & valid[0] & ~pop[0]));
  endproperty

  property write_list_room;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    !(push[1] && |(tail[1] & valid[1] & ~pop[1]));
  endproperty

  assert property (read_list_room);
  assert property (write_list_room);

  // The room check needs the valid entries to run from the head to the tail.
  logic [T-1:0] span [2];

  always_comb begin
    for (int k = 0; k < 2; k++) begin
      logic [T-1:0] cursor;
      logic         listed;
      span[k] = '0;
      cursor = head[k];
      listed = (head[k] != tail[k]) | (|(valid[k] & head[k]));
      for (int d = 0; d < T; d++) begin
        if (d != 0 && cursor == tail[k]) begin
          listed = 1'b0;
        end
        if (listed) begin
          span[k] = span[k] | cursor;
        end
        cursor = step(cursor);
      end
    end
  end

  property read_list_whole;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    valid[0] == span[0];
  endproperty

  property write_list_whole;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    valid[1] == span[1];
  endproperty

  assert property (read_list_whole);
  assert property (write_list_whole);

endmodule
