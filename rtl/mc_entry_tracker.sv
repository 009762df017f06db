// Channel side of the fabric port: request register, held entries and release reports.
module mc_entry_tracker #(
  parameter int RELEASE_DEPTH = 8,
  localparam int COUNT_WIDTH = $clog2(RELEASE_DEPTH) + 1
) (
  input  logic                        clk,
  input  logic                        rst_n,              // clk_mc reset
  input  logic                        fabric_rst_n,       // clk_fab reset, synchronized to clk_mc
  input  logic                        channel_enable,     // the partition takes the coming edge
  input  logic                        channel_ticked,     // the partition took the last edge
  input  logic                        command_valid,
  input  logic [30:0]                 command_data,       // {write, addr, index}
  output logic                        command_pop,
  output logic                        req_valid,
  input  logic                        req_ready,
  output logic                        req_write,
  output logic [23:0]                 req_addr,
  output logic [5:0]                  req_index,
  input  logic                        wbuf_release_valid,
  input  logic [5:0]                  wbuf_release_index,
  input  logic                        wbuf_release_error,
  input  logic                        rret_valid,
  input  logic [5:0]                  rret_index,
  input  logic                        rret_error,
  output logic [1:0]                  release_push,       // per kind: 0 read, 1 write
  output logic [1:0][7:0]             release_data,       // {marker, error, index}
  input  logic [1:0][COUNT_WIDTH-1:0] release_count,
  input  logic                        rebuild_request,    // clk_fab level
  output logic                        rebuild_done,
  output logic                        pending
);

  localparam int KINDS = 2;

  logic link_rst_n;

  assign link_rst_n = rst_n & fabric_rst_n;

  // REQUEST REGISTER
  // The partition samples req_valid only at edges that pass its regional gate.
  logic transfer;

  assign transfer = req_valid & req_ready & channel_enable;
  assign command_pop = command_valid & (~req_valid | transfer);

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      req_valid <= 1'b0;
    end else if (!req_valid || transfer) begin
      req_valid <= command_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (command_pop) begin
      {req_write, req_addr, req_index} <= command_data;
    end
  end

  assign pending = req_valid | command_valid;

  // RELEASES FROM THE PARTITION
  // Its outputs hold while its gate is closed, so a pulse counts only after
  // an edge that reached it.
  logic [1:0]      partition_release;
  logic [1:0][5:0] partition_index;
  logic [1:0]      partition_error;

  assign partition_release[0] = rret_valid & channel_ticked;
  assign partition_index[0] = rret_index;
  assign partition_error[0] = rret_error;
  assign partition_release[1] = wbuf_release_valid & channel_ticked;
  assign partition_index[1] = wbuf_release_index;
  assign partition_error[1] = wbuf_release_error;

  // HELD ENTRIES
  // Kept through a clk_fab reset, so the free lists can be rebuilt from them.
  logic [1:0][63:0] held;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int k = 0; k < KINDS; k++) begin
        if (partition_release[k]) begin
          held[k][partition_index[k]] <= 1'b0;
        end
      end
      if (transfer) begin
        held[req_write][req_index] <= 1'b1;
      end
    end
  end

  // REBUILD WALK
  // Every entry that the channel does not hold is reported once, then a
  // marker closes the walk. A release during the walk may report an entry a
  // second time, which the fabric side ignores while it rebuilds.
  typedef enum logic [1:0] {
    IDLE,
    WALK,
    MARK,
    DONE
  } walk_state_t;

  walk_state_t walk_state;
  logic        request_synced;
  logic [5:0]  walk_index;
  logic [1:0]  handled;
  logic [1:0]  room;
  logic [1:0]  report;
  logic [1:0]  handled_next;

  mc_sync u_rebuild_request_sync (
    .clk   (clk),
    .rst_n (link_rst_n),
    .d     (rebuild_request),
    .q     (request_synced)
  );

  for (genvar k = 0; k < KINDS; k++) begin : g_walk
    assign room[k] = ~partition_release[k] & (release_count[k] <= COUNT_WIDTH'(RELEASE_DEPTH - 2));
    assign report[k] = ((walk_state == WALK) & ~held[k][walk_index] | (walk_state == MARK)) & ~handled[k] & room[k];
    assign handled_next[k] = handled[k] | report[k] | ((walk_state == WALK) & held[k][walk_index]);
  end

  always_ff @(posedge clk) begin
    if (!link_rst_n) begin
      walk_state <= IDLE;
      walk_index <= 6'd0;
      handled <= 2'b00;
      rebuild_done <= 1'b0;
    end else begin
      rebuild_done <= (walk_state == MARK) & (&handled_next) | (walk_state == DONE) & request_synced;
      case (walk_state)
        IDLE: begin
          if (request_synced) begin
            walk_state <= WALK;
          end
          walk_index <= 6'd0;
          handled <= 2'b00;
        end
        WALK: begin
          if (&handled_next) begin
            handled <= 2'b00;
            walk_index <= walk_index + 6'd1;
            if (walk_index == 6'd63) begin
              walk_state <= MARK;
            end
          end else begin
            handled <= handled_next;
          end
        end
        MARK: begin
          if (&handled_next) begin
            walk_state <= DONE;
          end else begin
            handled <= handled_next;
          end
        end
        default: begin
          if (!request_synced) begin
            walk_state <= IDLE;
          end
        end
      endcase
    end
  end

  // RELEASE FIFO WRITES
  for (genvar k = 0; k < KINDS; k++) begin : g_push
    assign release_push[k] = partition_release[k] | report[k];
    assign release_data[k] = partition_release[k] ? {1'b0, partition_error[k], partition_index[k]}
                                                  : {walk_state == MARK, 1'b0, walk_index};
  end

endmodule
