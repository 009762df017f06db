// Request queue with age order, same-address dependencies and open-row state.
module mc_request_queue
  import mc_pkg::*;
#(
  parameter int QUEUE_DEPTH = 24
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   enqueue_valid,
  input  logic                   enqueue_write,
  input  logic [23:0]            enqueue_addr,
  input  logic [5:0]             enqueue_index,
  input  logic [3:0]             cmd,
  input  logic [3:0]             cmd_bank,
  input  logic [13:0]            cmd_row,
  input  logic                   issue_valid,
  input  logic [QUEUE_DEPTH-1:0] issue_select,
  input  logic [QUEUE_DEPTH-1:0] release_select,  // held slots the tracker is done with
  output logic [QUEUE_DEPTH-1:0] entry_queued,
  output logic [QUEUE_DEPTH-1:0] entry_write,
  output logic [QUEUE_DEPTH-1:0] entry_hit,
  output logic [QUEUE_DEPTH-1:0] entry_free,     // no older same-address request
  output logic [23:0]            entry_addr [QUEUE_DEPTH],
  output logic [5:0]             entry_index [QUEUE_DEPTH],
  output logic [QUEUE_DEPTH-1:0] entry_older [QUEUE_DEPTH],
  output logic [15:0]            bank_open,
  output logic [13:0]            bank_row [16],
  output logic [15:0]            bank_read_hit,
  output logic [15:0]            bank_write_hit,
  output logic [15:0]            bank_read_hit_next,   // as after this edge
  output logic [15:0]            bank_write_hit_next,
  output logic                   read_miss_next,
  output logic                   write_miss_next,
  output logic [5:0]             read_count,
  output logic [5:0]             write_count,
  output logic [5:0]             occupancy,
  output logic                   issued_valid,
  output logic [5:0]             issued_slot,
  output logic                   issued_hold
);

  localparam int D = QUEUE_DEPTH;

  // ENTRY STATE
  logic [D-1:0] occupied;
  logic [D-1:0] queued;
  logic [D-1:0] issued;
  logic [D-1:0] write;
  logic [D-1:0] hit;
  logic [D-1:0] free;
  logic [23:0]  addr [D];
  logic [5:0]   index [D];
  logic [D-1:0] age [D];      // age[i][j], i < j: entry i is older than entry j
  logic [D-1:0] conflict [D]; // conflict[i][j], i < j: same address, one is a write

  // PAIR RELATIONS
  logic [D-1:0] older [D];    // older[i][j]: entry j is older than entry i
  logic [D-1:0] paired [D];

  always_comb begin
    for (int i = 0; i < D; i++) begin
      for (int j = 0; j < D; j++) begin
        if (j < i) begin
          older[i][j] = age[j][i];
          paired[i][j] = conflict[j][i];
        end else if (j > i) begin
          older[i][j] = ~age[i][j];
          paired[i][j] = conflict[i][j];
        end else begin
          older[i][j] = 1'b0;
          paired[i][j] = 1'b0;
        end
      end
    end
  end

  // FREE SLOT
  logic [D-1:0] slot_select;

  always_comb begin
    slot_select = '0;
    for (int i = D - 1; i >= 0; i--) begin
      if (!occupied[i]) begin
        slot_select = '0;
        slot_select[i] = 1'b1;
      end
    end
  end

  // BANK STATE
  logic [15:0] open_next;
  logic [13:0] row_next [16];
  logic        is_activate;
  logic        is_precharge;
  logic        is_all;

  assign is_activate = (cmd == CMD_ACT);
  assign is_precharge = (cmd == CMD_PRE);
  assign is_all = (cmd == CMD_PREA);

  always_comb begin
    for (int b = 0; b < 16; b++) begin
      open_next[b] = bank_open[b];
      row_next[b] = bank_row[b];
      if (is_activate && cmd_bank == 4'(b)) begin
        open_next[b] = 1'b1;
        row_next[b] = cmd_row;
      end
      if ((is_precharge && cmd_bank == 4'(b)) || is_all) begin
        open_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      bank_open <= 16'd0;
    end else begin
      bank_open <= open_next;
    end
  end

  always_ff @(posedge clk) begin
    for (int b = 0; b < 16; b++) begin
      bank_row[b] <= row_next[b];
    end
  end

  // ENQUEUE COMPARE
  logic [D-1:0] enqueue_match;
  logic [3:0]   enqueue_bank;
  logic         enqueue_hit;

  assign enqueue_bank = {enqueue_addr[9:8], enqueue_addr[1:0]};
  assign enqueue_hit = open_next[enqueue_bank] & (row_next[enqueue_bank] == enqueue_addr[23:10]);

  always_comb begin
    for (int i = 0; i < D; i++) begin
      enqueue_match[i] = occupied[i] & (addr[i] == enqueue_addr) & (write[i] | enqueue_write);
    end
  end

  // HOLD OR FREE AFTER ISSUE
  // An issued entry with a younger same-address request keeps its slot until
  // the tracker is done with it, so the dependency stays in place.
  logic [D-1:0] dependent_any;
  logic [D-1:0] hold_now;
  logic [D-1:0] free_now;

  always_comb begin
    for (int i = 0; i < D; i++) begin
      dependent_any[i] = (|(paired[i] & occupied)) | (enqueue_valid & enqueue_match[i]);
      hold_now[i] = issued[i] & dependent_any[i];
      free_now[i] = issued[i] & ~dependent_any[i];
    end
  end

  // NEXT ENTRY STATE
  // Dependencies are cleared from the registered slot state only. An issued
  // entry that is freed has no dependents, and a new entry is younger than all.
  logic [D-1:0] enqueue_select;
  logic [D-1:0] occupied_next;
  logic         enqueue_free;
  logic [D-1:0] free_kept;      // next value for an entry already in place
  logic [D-1:0] hit_kept;

  assign enqueue_select = slot_select & {D{enqueue_valid}};
  assign occupied_next = (occupied & ~free_now & ~release_select) | enqueue_select;
  assign enqueue_free = ~|(enqueue_match & ~release_select);

  always_comb begin
    for (int i = 0; i < D; i++) begin
      logic [3:0] bank;
      bank = {addr[i][9:8], addr[i][1:0]};
      free_kept[i] = ~|(paired[i] & occupied & ~release_select & older[i]);
      hit_kept[i] = hit[i];
      if (is_activate && bank == cmd_bank) begin
        hit_kept[i] = (addr[i][23:10] == cmd_row);
      end
      if ((is_precharge && bank == cmd_bank) || is_all) begin
        hit_kept[i] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      occupied <= '0;
      queued <= '0;
      issued <= '0;
      free <= '0;
      hit <= '0;
    end else begin
      occupied <= occupied_next;
      queued <= (queued & ~(issue_select & {D{issue_valid}})) | enqueue_select;
      issued <= issue_select & {D{issue_valid}};
      for (int i = 0; i < D; i++) begin
        if (enqueue_select[i]) begin
          free[i] <= enqueue_free;
          hit[i] <= enqueue_hit;
        end else begin
          free[i] <= free_kept[i];
          hit[i] <= hit_kept[i];
        end
      end
    end
  end

  // ENTRY FIELDS
  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      if (enqueue_select[i]) begin
        addr[i] <= enqueue_addr;
        index[i] <= enqueue_index;
        write[i] <= enqueue_write;
      end
    end
  end

  // AGE AND CONFLICT PAIRS
  // Only the upper triangle is kept. A new entry is younger than every other.
  always_ff @(posedge clk) begin
    for (int i = 0; i < D; i++) begin
      for (int j = i + 1; j < D; j++) begin
        if (enqueue_select[j]) begin
          age[i][j] <= 1'b1;
          conflict[i][j] <= enqueue_match[i];
        end else if (enqueue_select[i]) begin
          age[i][j] <= 1'b0;
          conflict[i][j] <= enqueue_match[j];
        end
      end
    end
  end

  // SUMMARIES
  logic [D-1:0] read_ready_vector;
  logic [D-1:0] write_ready_vector;
  logic [5:0]   read_sum;
  logic [5:0]   write_sum;
  logic [D-1:0] read_kept;
  logic [D-1:0] write_kept;
  logic         enqueue_counted;

  assign read_ready_vector = queued & ~write & free;
  assign write_ready_vector = queued & write & free;

  // Counts are summed by groups of four to keep the adders narrow.
  function automatic logic [5:0] count_ones(input logic [D-1:0] bits);
    logic [2:0] group_sum;
    count_ones = 6'd0;
    for (int g = 0; g < D; g += 4) begin
      group_sum = 3'd0;
      for (int i = g; i < g + 4 && i < D; i++) begin
        group_sum = group_sum + {2'd0, bits[i]};
      end
      count_ones = count_ones + {3'd0, group_sum};
    end
  endfunction

  assign read_sum = count_ones(read_ready_vector);
  assign write_sum = count_ones(write_ready_vector);

  // BANK SUMMARIES
  // The summaries are registered from the entry state as it is after the same
  // edge, so that they agree with bank_open and the hit bits in every cycle.
  // An entry still counts in the cycle in which its RD or WR is on DFI, to
  // keep the pick's winner out of this logic. This delays a PRE to its bank
  // only at a tRTP or tWR of 1.
  // A hit that waits on an older request to its address does not hold its
  // row open, because that request may belong to the other mode.
  assign read_kept = queued & ~write & free_kept;
  assign write_kept = queued & write & free_kept;
  assign enqueue_counted = enqueue_valid & enqueue_free;

  always_comb begin
    bank_read_hit_next = 16'd0;
    bank_write_hit_next = 16'd0;
    for (int i = 0; i < D; i++) begin
      if (read_kept[i] & hit_kept[i]) begin
        bank_read_hit_next[{addr[i][9:8], addr[i][1:0]}] = 1'b1;
      end
      if (write_kept[i] & hit_kept[i]) begin
        bank_write_hit_next[{addr[i][9:8], addr[i][1:0]}] = 1'b1;
      end
    end
    if (enqueue_counted & enqueue_hit) begin
      if (enqueue_write) begin
        bank_write_hit_next[enqueue_bank] = 1'b1;
      end else begin
        bank_read_hit_next[enqueue_bank] = 1'b1;
      end
    end
  end

  assign read_miss_next = (|(read_kept & ~hit_kept)) | (enqueue_counted & ~enqueue_write & ~enqueue_hit);
  assign write_miss_next = (|(write_kept & ~hit_kept)) | (enqueue_counted & enqueue_write & ~enqueue_hit);

  logic [5:0] occupancy_next;

  always_comb begin
    occupancy_next = occupancy + {5'd0, enqueue_valid};
    if (|free_now) begin
      occupancy_next = occupancy_next - 6'd1;
    end
    for (int i = 0; i < D; i++) begin
      if (release_select[i] & occupied[i] & ~issued[i]) begin
        occupancy_next = occupancy_next - 6'd1;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_count <= 6'd0;
      write_count <= 6'd0;
      bank_read_hit <= 16'd0;
      bank_write_hit <= 16'd0;
      occupancy <= 6'd0;
    end else begin
      read_count <= read_sum;
      write_count <= write_sum;
      bank_read_hit <= bank_read_hit_next;
      bank_write_hit <= bank_write_hit_next;
      occupancy <= occupancy_next;
    end
  end

  // ISSUED ENTRY TO THE TRACKER
  always_comb begin
    issued_slot = 6'd0;
    for (int i = 0; i < D; i++) begin
      if (issued[i]) begin
        issued_slot = issued_slot | 6'(i);
      end
    end
  end

  assign issued_valid = |issued;
  assign issued_hold = |hold_now;

  // OUTPUTS
  assign entry_queued = queued;
  assign entry_write = write;
  assign entry_hit = hit;
  assign entry_free = free;
  assign entry_addr = addr;
  assign entry_index = index;
  assign entry_older = older;

endmodule
