// Fabric request and response port of one channel with its entry free lists.
module mc_fabric_port #(
  parameter int COMMAND_DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(COMMAND_DEPTH) + 1
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   memory_up,         // clk_mc side out of reset, synchronized
  input  logic                   settings_valid,    // channel holds settings
  input  logic                   fab_req_valid,
  output logic                   fab_req_ready,
  input  logic                   fab_req_write,
  input  logic [23:0]            fab_req_addr,
  input  logic [7:0]             fab_req_tag,
  output logic                   fab_rsp_valid,
  input  logic                   fab_rsp_ready,
  output logic                   fab_rsp_write,
  output logic [7:0]             fab_rsp_tag,
  output logic                   fab_rsp_error,
  output logic                   wbuf_write_enable,
  output logic [5:0]             wbuf_write_index,
  output logic                   rbuf_read_enable,
  output logic [5:0]             rbuf_read_index,
  output logic                   command_push,
  output logic [30:0]            command_data,      // {write, addr, index}
  input  logic [COUNT_WIDTH-1:0] command_count,
  input  logic [1:0]             release_valid,     // per kind: 0 read, 1 write
  input  logic [1:0][7:0]        release_data,      // {marker, error, index}
  output logic [1:0]             release_pop,
  output logic                   rebuild_request,
  input  logic                   rebuild_done,      // clk_mc level
  output logic [1:0]             retry_error        // per kind: an entry ended by the retry limit
);

  localparam int KINDS = 2;
  localparam int ENTRIES = 64;
  localparam int GROUPS = 16;   // groups of eight entries over both kinds

  function automatic logic [2:0] lowest_set8(input logic [7:0] vector);
    logic [2:0] position;
    position = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (vector[i]) begin
        position = 3'(i);
      end
    end
    return position;
  endfunction

  // Split in groups of eight, so the priority logic stays a shallow tree.
  function automatic logic [5:0] lowest_set64(input logic [63:0] vector);
    logic [7:0] group_any;
    logic [2:0] group;
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |vector[8*g +: 8];
    end
    group = lowest_set8(group_any);
    return {group, lowest_set8(vector[8*group +: 8])};
  endfunction

  function automatic logic [3:0] lowest_set16(input logic [15:0] vector);
    logic upper;
    upper = ~|vector[7:0];
    return {upper, lowest_set8(upper ? vector[15:8] : vector[7:0])};
  endfunction

  // CLK_MC RESET
  // The release FIFOs are flushed from the cycle in which memory_up is low.
  // The entries see the reset a cycle later, so that a release taken before
  // the flush completes its entry as usual. Only fab_req_ready takes
  // memory_up itself.
  logic memory_up_q;

  always_ff @(posedge clk) begin
    memory_up_q <= memory_up;
  end

  // REBUILD HANDSHAKE
  // After a clk_fab reset the clk_mc side reports every entry that the channel
  // does not hold. A clk_mc reset before the handshake has ended restarts it.
  typedef enum logic [1:0] {
    REBUILD,
    LOWER,
    RUNNING
  } rebuild_state_t;

  rebuild_state_t rebuild_state;
  logic [1:0]     marker_seen;
  logic           rebuild_done_synced;
  logic           restart;
  logic           running;
  logic [1:0]     release_q_valid;
  logic [1:0][7:0] release_q_data;
  logic [1:0]     marker_arrived;

  mc_sync u_rebuild_done_sync (
    .clk   (clk),
    .rst_n (rst_n),
    .d     (rebuild_done),
    .q     (rebuild_done_synced)
  );

  assign running = (rebuild_state == RUNNING);
  assign restart = !running && !memory_up_q;

  for (genvar k = 0; k < KINDS; k++) begin : g_marker
    assign marker_arrived[k] = release_q_valid[k] & release_q_data[k][7];
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      rebuild_state <= REBUILD;
      marker_seen <= 2'b00;
    end else begin
      marker_seen <= marker_seen | marker_arrived;
      case (rebuild_state)
        REBUILD: begin
          if ((&marker_seen) && rebuild_done_synced) begin
            rebuild_state <= LOWER;
          end
        end
        LOWER: begin
          if (!rebuild_done_synced) begin
            rebuild_state <= RUNNING;
          end
        end
        default: begin
        end
      endcase
    end
  end

  // The request crosses into clk_mc, so it comes straight from a register of
  // its own: a decode of the state could glitch on the LOWER to RUNNING step.
  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      rebuild_request <= 1'b1;
    end else if (rebuild_state == REBUILD && (&marker_seen) && rebuild_done_synced) begin
      rebuild_request <= 1'b0;
    end
  end

  // ACCEPT
  logic       ready_q;
  logic       accept;
  logic [1:0] consume;

  assign fab_req_ready = ready_q & rst_n & memory_up;
  assign accept = fab_req_valid & fab_req_ready;
  assign consume[0] = accept & ~fab_req_write;
  assign consume[1] = accept & fab_req_write;

  // FREE LISTS
  // The head of each list is taken out ahead into next_index, so an accepted
  // write is stored in the write buffer at the edge that accepts it.
  logic [1:0][63:0] free_list;
  logic [1:0]       free_any;
  logic [1:0][5:0]  first_free;
  logic [1:0]       next_valid;
  logic [1:0][5:0]  next_index;
  logic [1:0]       refill;

  for (genvar k = 0; k < KINDS; k++) begin : g_head
    assign free_any[k] = |free_list[k];
    assign first_free[k] = lowest_set64(free_list[k]);
    assign refill[k] = running & free_any[k] & (~next_valid[k] | consume[k]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      next_valid <= 2'b00;
    end else begin
      for (int k = 0; k < KINDS; k++) begin
        if (refill[k]) begin
          next_valid[k] <= 1'b1;
        end else if (consume[k]) begin
          next_valid[k] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KINDS; k++) begin
      if (refill[k]) begin
        next_index[k] <= first_free[k];
      end
    end
  end

  // Ready for the next cycle needs a head entry of each kind then. Whether a
  // request is taken in this cycle is not known here, so a list with only its
  // head left counts as empty while ready is high.
  logic ready_next;
  logic command_room;

  assign command_room = (command_count <= COUNT_WIDTH'(COMMAND_DEPTH - 3));
  assign ready_next = running & memory_up_q & settings_valid & command_room
                    & (free_any[0] | (next_valid[0] & ~ready_q))
                    & (free_any[1] | (next_valid[1] & ~ready_q));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_q <= 1'b0;
    end else begin
      ready_q <= ready_next;
    end
  end

  // WRITE DATA
  assign wbuf_write_enable = consume[1];
  assign wbuf_write_index = next_index[1];

  // COMMAND STAGE
  // The command is pushed one edge after its data has been written.
  logic        stage_valid;
  logic        stage_write;
  logic [23:0] stage_addr;
  logic [7:0]  stage_tag;
  logic [5:0]  stage_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      stage_valid <= 1'b0;
    end else begin
      stage_valid <= accept;
    end
  end

  always_ff @(posedge clk) begin
    if (accept) begin
      stage_write <= fab_req_write;
      stage_addr <= fab_req_addr;
      stage_tag <= fab_req_tag;
      stage_index <= next_index[fab_req_write];
    end
  end

  assign command_push = stage_valid;
  assign command_data = {stage_write, stage_addr, stage_index};

  // TAGS
  logic [7:0] tag [KINDS][ENTRIES];

  always_ff @(posedge clk) begin
    if (stage_valid) begin
      tag[stage_write][stage_index] <= stage_tag;
    end
  end

  // RELEASES
  // Both release FIFOs are drained every cycle into a message register. A
  // FIFO shows nothing while it is flushed, and a message taken before the
  // flush completes its entry as usual.
  assign release_pop = release_valid;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      release_q_valid <= 2'b00;
    end else begin
      release_q_valid <= release_valid;
    end
  end

  always_ff @(posedge clk) begin
    for (int k = 0; k < KINDS; k++) begin
      release_q_data[k] <= release_data[k];
    end
  end

  // ENTRY STATE
  // outstanding: the command is on its way or in the channel.
  // queued: finished and waiting for the response pick.
  // An entry between the pick and the accepted response is in neither.
  logic [1:0][63:0] outstanding;
  logic [1:0][63:0] queued;
  logic [1:0][63:0] error;
  logic [1:0][63:0] outstanding_next;
  logic [1:0][63:0] queued_next;
  logic [1:0][63:0] free_next;
  logic [1:0][63:0] error_next;
  logic             retire_valid;
  logic             retire_kind;
  logic [5:0]       retire_index;
  logic             pick_valid;
  logic             pick_kind;
  logic [5:0]       pick_index;
  logic [1:0]       retry_event;

  always_comb begin
    outstanding_next = outstanding;
    queued_next = queued;
    free_next = free_list;
    error_next = error;

    for (int k = 0; k < KINDS; k++) begin
      if (refill[k]) begin
        free_next[k][first_free[k]] = 1'b0;
      end
    end

    if (stage_valid) begin
      if (memory_up_q) begin
        outstanding_next[stage_write][stage_index] = 1'b1;
      end else begin
        queued_next[stage_write][stage_index] = 1'b1;
        error_next[stage_write][stage_index] = 1'b1;
      end
    end

    // A release of an entry that is not outstanding is a rebuild report or
    // belongs to a request from before a clk_fab reset: it is freed silently.
    for (int k = 0; k < KINDS; k++) begin
      if (release_q_valid[k] && !release_q_data[k][7]) begin
        if (outstanding[k][release_q_data[k][5:0]]) begin
          outstanding_next[k][release_q_data[k][5:0]] = 1'b0;
          queued_next[k][release_q_data[k][5:0]] = 1'b1;
          error_next[k][release_q_data[k][5:0]] = release_q_data[k][6];
        end else begin
          free_next[k][release_q_data[k][5:0]] = 1'b1;
        end
      end
    end

    if (pick_valid) begin
      queued_next[pick_kind][pick_index] = 1'b0;
    end

    if (retire_valid) begin
      free_next[retire_kind][retire_index] = 1'b1;
    end

    // Entries lost to a clk_mc reset are answered with an error.
    if (!memory_up_q) begin
      for (int k = 0; k < KINDS; k++) begin
        queued_next[k] = queued_next[k] | outstanding[k];
        error_next[k] = error_next[k] | outstanding[k];
      end
      outstanding_next = '0;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      outstanding <= '0;
      queued <= '0;
    end else begin
      outstanding <= outstanding_next;
      queued <= queued_next;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || restart) begin
      free_list <= '0;
    end else begin
      free_list <= free_next;
    end
  end

  always_ff @(posedge clk) begin
    error <= error_next;
  end

  for (genvar k = 0; k < KINDS; k++) begin : g_retry
    assign retry_event[k] = release_q_valid[k] & ~release_q_data[k][7] & release_q_data[k][6];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retry_error <= 2'b00;
    end else begin
      retry_error <= retry_event;
    end
  end

  // RESPONSE GROUP SELECT
  // The pick over 128 entries is split in two stages. A round robin over
  // groups of eight comes first, from registered group summaries. A group that
  // the pick below is emptying in this cycle is left out.
  logic [127:0]       queued_flat;
  logic [127:0]       queued_next_flat;
  logic [GROUPS-1:0]  group_any;
  logic [GROUPS-1:0]  group_many;
  logic [GROUPS-1:0]  group_mask;
  logic [GROUPS-1:0]  group_above;
  logic [3:0]         group_choice;
  logic               select_valid;
  logic [3:0]         select_group;
  logic [GROUPS-1:0]  round_mask;     // groups after the last one chosen
  logic [7:0]         select_above;   // entries after the last one picked in the chosen group
  logic [2:0]         last_pick [GROUPS];
  logic [2:0]         last_choice;
  logic               select_load;
  logic               pick_load;
  logic               pick_to_table;

  assign queued_flat = {queued[1], queued[0]};
  assign queued_next_flat = {queued_next[1], queued_next[0]};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      group_any <= '0;
      group_many <= '0;
    end else begin
      for (int g = 0; g < GROUPS; g++) begin
        group_any[g] <= |queued_next_flat[8*g +: 8];
        group_many[g] <= |(queued_next_flat[8*g +: 8] & (queued_next_flat[8*g +: 8] - 8'd1));
      end
    end
  end

  // The exclusion needs no pick_load: without it the selection does not load.
  assign select_load = !select_valid || pick_load;
  assign group_mask = group_any & ~({GROUPS{select_valid}} & (16'd1 << select_group) & ~group_many);
  assign group_above = group_mask & round_mask;
  assign group_choice = (|group_above) ? lowest_set16(group_above) : lowest_set16(group_mask);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_valid <= 1'b0;
      round_mask <= '1;
    end else if (select_load) begin
      select_valid <= |group_mask;
      if (|group_mask) begin
        round_mask <= 16'hFFFE << group_choice;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (select_load) begin
      select_group <= group_choice;
    end
  end

  // RESPONSE PICK
  logic [7:0] group_bits;
  logic [7:0] bits_above;
  logic       pick_found;
  logic [2:0] pick_bit;
  logic       picked_valid;
  logic       picked_kind;
  logic [5:0] picked_index;

  assign group_bits = queued_flat[8*select_group +: 8];
  assign bits_above = group_bits & select_above;
  assign pick_found = select_valid & (|group_bits);
  assign pick_bit = (|bits_above) ? lowest_set8(bits_above) : lowest_set8(group_bits);
  assign pick_valid = pick_found & pick_load;
  assign pick_kind = select_group[3];
  assign pick_index = {select_group[2:0], pick_bit};

  // Within a group the pick also rotates, so an entry that is freed, handed
  // out again and finished before its group's next visit cannot hold back the
  // others. The rotation mask of the chosen group is loaded with the group, to
  // keep the pointer multiplexer out of the pick.
  assign last_choice = (pick_valid && group_choice == select_group) ? pick_bit : last_pick[group_choice];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      select_above <= 8'hFE;
    end else if (select_load) begin
      select_above <= 8'hFE << last_choice;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int g = 0; g < GROUPS; g++) begin
        last_pick[g] <= 3'd0;
      end
    end else if (pick_valid) begin
      last_pick[select_group] <= pick_bit;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      picked_valid <= 1'b0;
    end else if (pick_load) begin
      picked_valid <= pick_found;
    end
  end

  always_ff @(posedge clk) begin
    if (pick_load) begin
      picked_kind <= pick_kind;
      picked_index <= pick_index;
    end
  end

  assign pick_load = !picked_valid || pick_to_table;

  // TAG LOOKUP
  // Two-entry queue behind the pick, so the tag multiplexer has a cycle of
  // its own and the pick never waits on fab_rsp_ready.
  logic [1:0]       table_count;
  logic [1:0][15:0] table_entry;   // {kind, index, tag, error}
  logic [15:0]      table_incoming;
  logic             table_pop;
  logic             output_load;

  assign pick_to_table = picked_valid && (table_count != 2'd2);
  assign table_incoming = {picked_kind, picked_index, tag[picked_kind][picked_index], error[picked_kind][picked_index]};
  assign output_load = !fab_rsp_valid || fab_rsp_ready;
  assign table_pop = (table_count != 2'd0) && output_load;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_count <= 2'd0;
    end else begin
      table_count <= table_count + {1'b0, pick_to_table} - {1'b0, table_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (table_pop) begin
      table_entry[0] <= table_entry[1];
    end
    if (pick_to_table) begin
      if (table_count - {1'b0, table_pop} == 2'd0) begin
        table_entry[0] <= table_incoming;
      end else begin
        table_entry[1] <= table_incoming;
      end
    end
  end

  // OUTPUT REGISTERS
  // Read data comes straight from the read buffer, which is read only when a
  // response is loaded here, so it holds while the response waits.
  logic       output_valid;
  logic       output_kind;
  logic [5:0] output_index;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_valid <= 1'b0;
    end else if (output_load) begin
      output_valid <= (table_count != 2'd0);
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      output_kind <= 1'b0;
      fab_rsp_tag <= 8'd0;
      fab_rsp_error <= 1'b0;
    end else if (table_pop) begin
      output_kind <= table_entry[0][15];
      fab_rsp_tag <= table_entry[0][8:1];
      fab_rsp_error <= table_entry[0][0];
    end
  end

  always_ff @(posedge clk) begin
    if (table_pop) begin
      output_index <= table_entry[0][14:9];
    end
  end

  assign fab_rsp_valid = output_valid & rst_n;
  assign fab_rsp_write = output_kind;
  assign rbuf_read_enable = table_pop & ~table_entry[0][15];
  assign rbuf_read_index = table_entry[0][14:9];

  // RETIRE
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      retire_valid <= 1'b0;
    end else begin
      retire_valid <= fab_rsp_valid & fab_rsp_ready;
    end
  end

  always_ff @(posedge clk) begin
    retire_kind <= output_kind;
    retire_index <= output_index;
  end

  // CHECKS
  assert property (@(posedge clk) rst_n !== 1'b1 || !(select_valid && pick_load) || pick_found);
  assert property (@(posedge clk) rst_n !== 1'b1 || !(accept) || next_valid[fab_req_write]);
  assert property (@(posedge clk) rst_n !== 1'b1 || !(refill[0]) || !(outstanding[0][first_free[0]] || queued[0][first_free[0]]));
  assert property (@(posedge clk) rst_n !== 1'b1 || !(refill[1]) || !(outstanding[1][first_free[1]] || queued[1][first_free[1]]));

endmodule
