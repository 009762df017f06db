// Reset synchronizer whose asynchronously cleared output resets a synchronous flop and drives a port.
module reset_async (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic d,
  output logic q,
  output logic ready,
  output logic held_q
);

  logic stage1_q;
  logic stage2_q;
  logic rst_sync_n;
  logic hold1_q;
  logic hold2_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      stage1_q <= 1'b0;
      stage2_q <= 1'b0;
    end else begin
      stage1_q <= 1'b1;
      stage2_q <= stage1_q;
    end
  end

  assign rst_sync_n = stage2_q | scan_mode;

  always_ff @(posedge clk) begin
    if (!rst_sync_n) begin
      q <= 1'b0;
    end else begin
      q <= d;
    end
  end

  assign ready = rst_sync_n;

  // Synchronously asserted copy
  always_ff @(posedge clk) begin
    hold1_q <= rst_n;
    hold2_q <= hold1_q;
  end

  always_ff @(posedge clk) begin
    if (!hold2_q) begin
      held_q <= 1'b0;
    end else begin
      held_q <= d;
    end
  end

endmodule
