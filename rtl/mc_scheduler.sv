// One-cycle command pick with read and write modes and the command register.
module mc_scheduler
  import mc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [5:0]             cfg_wm_high,
  input  logic [5:0]             cfg_wm_low,
  input  logic [7:0]             cfg_write_age,
  input  logic [3:0]             cfg_turnaround_ratio,
  input  logic [4:0]             cfg_hit_cap,
  input  logic [4:0]             cfg_t_rtw,
  input  logic [4:0]             cfg_t_wtrs,
  input  logic [QUEUE_DEPTH-1:0] entry_queued,
  input  logic [QUEUE_DEPTH-1:0] entry_write,
  input  logic [QUEUE_DEPTH-1:0] entry_hit,
  input  logic [QUEUE_DEPTH-1:0] entry_free,
  input  logic [23:0]            entry_addr [QUEUE_DEPTH],
  input  logic [5:0]             entry_index [QUEUE_DEPTH],
  input  logic [QUEUE_DEPTH-1:0] entry_older [QUEUE_DEPTH],
  input  logic [15:0]            bank_open,
  input  logic [13:0]            bank_row [16],
  input  logic [15:0]            bank_read_hit,
  input  logic [15:0]            bank_write_hit,
  input  logic [15:0]            bank_read_hit_next,
  input  logic [15:0]            bank_write_hit_next,
  input  logic                   read_miss_next,
  input  logic                   write_miss_next,
  input  logic [5:0]             read_count,
  input  logic [5:0]             write_count,
  input  logic [15:0]            read_ok,
  input  logic [15:0]            write_ok,
  input  logic [15:0]            precharge_ok,
  input  logic [15:0]            activate_ok,
  input  logic                   precharge_all_ok,
  input  logic                   refresh_ok,
  input  logic                   offer_valid,
  input  logic                   offer_write,
  input  logic [23:0]            offer_addr,
  input  logic [5:0]             offer_index,
  input  logic [1:0]             room,
  input  logic                   run,               // queue and replay commands allowed
  input  logic [3:0]             special_request,   // PREA, REF or SRE from power control
  output logic                   special_fire,
  output logic                   issue_valid,
  output logic [QUEUE_DEPTH-1:0] issue_select,
  output logic                   replay_take,
  output logic [3:0]             cmd,
  output logic [3:0]             cmd_bank,
  output logic [13:0]            cmd_row,
  output logic [5:0]             cmd_column,
  output logic [5:0]             cmd_index,
  output logic                   cmd_replay,
  output logic                   write_mode
);

  localparam int D = QUEUE_DEPTH;

  function automatic logic [3:0] bank_of(input logic [1:0] bank, input logic [1:0] group);
    bank_of = {bank, group};
  endfunction

  // CAPPED BANK
  logic [3:0]  streak_bank;
  logic        cap_reached;     // the streak bank is at the cap while other work waits
  logic [15:0] capped;

  assign capped = {16{cap_reached}} & (16'd1 << streak_bank);

  // BANK READINESS FOR THE MODE
  logic [15:0] column_bank;
  logic [15:0] row_bank;
  logic [15:0] mode_hits;
  logic [15:0] replay_guard;
  logic        mode_room;

  assign mode_hits = (write_mode ? bank_write_hit : bank_read_hit) & ~capped;
  assign mode_room = write_mode ? room[1] : room[0];
  assign column_bank = (write_mode ? write_ok : read_ok) & ~capped & {16{mode_room}};
  assign row_bank = ((bank_open & precharge_ok) | (~bank_open & activate_ok)) & ~mode_hits & ~replay_guard;

  // ENTRY ELIGIBILITY
  logic [D-1:0] column_eligible;
  logic [D-1:0] row_eligible;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      logic [3:0] bank;
      logic       waiting;
      bank = bank_of(entry_addr[i][9:8], entry_addr[i][1:0]);
      waiting = run & entry_queued[i] & entry_free[i] & (entry_write[i] == write_mode);
      column_eligible[i] = waiting & entry_hit[i] & column_bank[bank];
      row_eligible[i] = waiting & ~entry_hit[i] & row_bank[bank];
    end
  end

  // OLDEST FIRST
  // Row commands go ahead of column commands, so one age select serves both.
  logic [D-1:0] eligible;
  logic [D-1:0] winner;
  logic         column_any;
  logic         row_any;

  assign column_any = |column_eligible;
  assign row_any = |row_eligible;
  assign eligible = row_any ? row_eligible : column_eligible;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      winner[i] = eligible[i] & ~|(eligible & entry_older[i]);
    end
  end

  // WINNER FIELDS
  logic [23:0] winner_addr;
  logic [5:0]  winner_index;
  logic        winner_write;
  logic        winner_open;

  always_comb begin
    winner_addr = 24'd0;
    winner_index = 6'd0;
    winner_write = 1'b0;
    for (int i = 0; i < D; i++) begin
      winner_addr = winner_addr | (entry_addr[i] & {24{winner[i]}});
      winner_index = winner_index | (entry_index[i] & {6{winner[i]}});
      winner_write = winner_write | (entry_write[i] & winner[i]);
    end
  end

  assign winner_open = bank_open[bank_of(winner_addr[9:8], winner_addr[1:0])];

  // REPLAY OFFER
  logic [3:0] replay_bank;
  logic       replay_open;
  logic       replay_hit;
  logic       replay_column;
  logic       replay_row;
  logic       replay_wanted;

  assign replay_bank = bank_of(offer_addr[9:8], offer_addr[1:0]);
  assign replay_open = bank_open[replay_bank];
  assign replay_hit = replay_open & (bank_row[replay_bank] == offer_addr[23:10]);
  assign replay_wanted = run & offer_valid & (offer_write == write_mode);
  assign replay_column = replay_wanted & replay_hit & (offer_write ? write_ok[replay_bank] : read_ok[replay_bank]);
  assign replay_row = replay_wanted & ~replay_hit & (replay_open ? precharge_ok[replay_bank] : activate_ok[replay_bank]);

  // The guard keeps row commands of the queue off the bank of a wanted replay.
  // It is registered to keep the tracker's head select out of the pick, so it
  // lags the offer by one cycle, which can cost a replay one extra row command.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      replay_guard <= 16'd0;
    end else begin
      replay_guard <= {16{replay_wanted & ~replay_take}} & (16'd1 << replay_bank);
    end
  end

  // SPECIAL COMMANDS
  logic special_ready;

  always_comb begin
    special_ready = 1'b0;
    if (special_request == CMD_PREA) begin
      special_ready = precharge_all_ok;
    end
    if (special_request == CMD_REF || special_request == CMD_SRE) begin
      special_ready = refresh_ok & ~|bank_open;
    end
  end

  assign special_fire = special_ready;

  // COMMAND SELECT
  logic [3:0]  cmd_next;
  logic [23:0] addr_next;
  logic [5:0]  index_next;

  always_comb begin
    cmd_next = CMD_NOP;
    addr_next = winner_addr;
    index_next = winner_index;
    issue_valid = 1'b0;
    replay_take = 1'b0;
    if (special_fire) begin
      cmd_next = special_request;
    end else if (replay_column) begin
      cmd_next = offer_write ? CMD_WR : CMD_RD;
      addr_next = offer_addr;
      index_next = offer_index;
      replay_take = 1'b1;
    end else if (replay_row) begin
      cmd_next = replay_open ? CMD_PRE : CMD_ACT;
      addr_next = offer_addr;
    end else if (row_any) begin
      cmd_next = winner_open ? CMD_PRE : CMD_ACT;
    end else if (column_any) begin
      cmd_next = winner_write ? CMD_WR : CMD_RD;
      issue_valid = 1'b1;
    end
  end

  assign issue_select = winner & {D{~row_any}};

  // COMMAND REGISTER
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      cmd <= CMD_NOP;
      cmd_replay <= 1'b0;
      cmd_bank <= 4'd0;
      cmd_row <= 14'd0;
      cmd_column <= 6'd0;
      cmd_index <= 6'd0;
    end else begin
      cmd <= cmd_next;
      cmd_replay <= replay_take;
      cmd_bank <= bank_of(addr_next[9:8], addr_next[1:0]);
      cmd_row <= addr_next[23:10];
      cmd_column <= addr_next[7:2];
      cmd_index <= index_next;
    end
  end

  // PENDING WORK OF EACH KIND
  logic [6:0] reads_pending;
  logic [6:0] writes_pending;
  logic [5:0] high_mark;
  logic [5:0] low_mark;

  assign reads_pending = {1'b0, read_count} + {6'd0, offer_valid & ~offer_write};
  assign writes_pending = {1'b0, write_count} + {6'd0, offer_valid & offer_write};
  assign high_mark = (cfg_wm_high > 6'(D)) ? 6'(D) : cfg_wm_high;
  assign low_mark = (cfg_wm_low > 6'(D)) ? 6'(D) : cfg_wm_low;

  // BATCH MINIMUM
  // FIRM Eq. 3 gives the shortest read batch as the turnaround time over
  // mu_turnaround, scaled by the read share of the pending service time. The
  // share is found by an eight-step serial division of the pending counts.
  logic [9:0]  turnaround_budget;
  logic [3:0]  divide_step;
  logic [7:0]  divide_remainder;
  logic [6:0]  divide_total;
  logic [17:0] divide_sum;
  logic [9:0]  read_batch;
  logic [9:0]  write_batch;
  logic [8:0]  remainder_doubled;

  assign remainder_doubled = {divide_remainder, 1'b0};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      turnaround_budget <= 10'd0;
      divide_step <= 4'd0;
      divide_remainder <= 8'd0;
      divide_total <= 7'd0;
      divide_sum <= 18'd0;
      read_batch <= 10'd0;
      write_batch <= 10'd0;
    end else begin
      turnaround_budget <= ({5'd0, cfg_t_rtw} + {5'd0, cfg_t_wtrs}) * {6'd0, cfg_turnaround_ratio};
      if (divide_step == 4'd0) begin
        divide_total <= reads_pending + writes_pending;
        divide_remainder <= {1'b0, reads_pending};
        divide_sum <= 18'd0;
        divide_step <= 4'd1;
      end else if (divide_step == 4'd9) begin
        if (divide_total != 7'd0) begin
          read_batch <= divide_sum[17:8];
          write_batch <= turnaround_budget - divide_sum[17:8];
        end
        divide_step <= 4'd0;
      end else begin
        if (remainder_doubled >= {2'b0, divide_total}) begin
          divide_remainder <= 8'(remainder_doubled - {2'b0, divide_total});
          divide_sum <= divide_sum + ({8'd0, turnaround_budget} << (4'd8 - divide_step));
        end else begin
          divide_remainder <= remainder_doubled[7:0];
        end
        divide_step <= divide_step + 4'd1;
      end
    end
  end

  // MODE
  logic       mode_started;      // a column of the mode's kind has issued
  logic [9:0] batch_count;
  logic [9:0] batch_target;
  logic [1:0] write_prescale;
  logic [7:0] write_age;
  logic [1:0] read_prescale;
  logic [7:0] read_age;
  logic       mode_column;
  logic       batch_done;
  logic       to_write;
  logic       to_read;

  assign mode_column = (cmd == (write_mode ? CMD_WR : CMD_RD));
  assign batch_done = (batch_count >= batch_target);
  assign to_write = ~write_mode & (writes_pending != 7'd0) & ((reads_pending == 7'd0) | (mode_started & batch_done & ((writes_pending >= {1'b0, high_mark}) | (write_age >= cfg_write_age))));
  assign to_read = write_mode & (reads_pending != 7'd0) & ((writes_pending == 7'd0) | (mode_started & batch_done & ((writes_pending <= {1'b0, low_mark}) | (read_age >= cfg_write_age))));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_mode <= 1'b0;
      mode_started <= 1'b0;
      batch_count <= 10'd0;
      batch_target <= 10'd0;
      write_prescale <= 2'd0;
      write_age <= 8'd0;
      read_prescale <= 2'd0;
      read_age <= 8'd0;
    end else begin
      if (to_write | to_read) begin
        write_mode <= to_write;
        mode_started <= 1'b0;
        batch_count <= 10'd0;
        batch_target <= to_write ? write_batch : read_batch;
      end else if (mode_column) begin
        mode_started <= 1'b1;
        if (batch_count != 10'h3ff) begin
          batch_count <= batch_count + 10'd1;
        end
      end

      if (write_mode | (writes_pending == 7'd0)) begin
        write_prescale <= 2'd0;
        write_age <= 8'd0;
      end else begin
        write_prescale <= write_prescale + 2'd1;
        if (write_prescale == 2'd3 && write_age != 8'hff) begin
          write_age <= write_age + 8'd1;
        end
      end

      // Reads waiting in write drain age the same way and use the same limit.
      if (~write_mode | (reads_pending == 7'd0)) begin
        read_prescale <= 2'd0;
        read_age <= 8'd0;
      end else begin
        read_prescale <= read_prescale + 2'd1;
        if (read_prescale == 2'd3 && read_age != 8'hff) begin
          read_age <= read_age + 8'd1;
        end
      end
    end
  end

  // ROW HIT CAP
  // The streak and the cap are loaded at the edge that ends the pick, so the
  // next pick obeys them. Whether other work waits is taken from the queue's
  // summaries as they are after that edge. The outcome of a column command is
  // formed for every bank ahead of the pick, which selects it by its bank as
  // it selects the bank's open state.
  logic [4:0]  streak_length;
  logic [4:0]  streak_longer;
  logic        write_mode_next;
  logic        cap_on;
  logic [15:0] other_waiting;   // with the streak in each bank, in the next mode
  logic [15:0] cap_on_column;
  logic        cap_held;
  logic [3:0]  winner_bank;
  logic        replay_pick;
  logic        pick_cap;
  logic        pick_same;
  logic        pick_column;
  logic        streak_closed;

  assign write_mode_next = (to_write | to_read) ? to_write : write_mode;
  assign streak_longer = (streak_length != 5'h1f) ? streak_length + 5'd1 : streak_length;
  assign cap_on = (cfg_hit_cap != 5'd0);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      logic [15:0] others;
      others = ~(16'd1 << b);
      other_waiting[b] = write_mode_next ? (write_miss_next | |(bank_write_hit_next & others)) : (read_miss_next | |(bank_read_hit_next & others));
      cap_on_column[b] = cap_on & other_waiting[b] & ((4'(b) == streak_bank) ? (streak_longer >= cfg_hit_cap) : (cfg_hit_cap == 5'd1));
    end
  end

  assign cap_held = cap_on & other_waiting[streak_bank] & (streak_length >= cfg_hit_cap);

  assign winner_bank = bank_of(winner_addr[9:8], winner_addr[1:0]);
  assign replay_pick = replay_column | replay_row;
  assign pick_cap = replay_pick ? cap_on_column[replay_bank] : cap_on_column[winner_bank];
  assign pick_same = replay_pick ? (replay_bank == streak_bank) : (winner_bank == streak_bank);
  assign pick_column = (cmd_next == CMD_RD) | (cmd_next == CMD_WR);
  assign streak_closed = ((cmd_next == CMD_PRE) & pick_same) | (cmd_next == CMD_PREA);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      streak_bank <= 4'd0;
      streak_length <= 5'd0;
      cap_reached <= 1'b0;
    end else begin
      if (pick_column) begin
        streak_bank <= bank_of(addr_next[9:8], addr_next[1:0]);
        streak_length <= pick_same ? streak_longer : 5'd1;
        cap_reached <= pick_cap;
      end else if (streak_closed) begin
        streak_length <= 5'd0;
        cap_reached <= 1'b0;
      end else begin
        cap_reached <= cap_held;
      end
    end
  end

endmodule
