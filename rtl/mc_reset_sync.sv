// Reset synchronizer that asserts and releases its output at clock edges.
module mc_reset_sync (
  input  logic clk,
  input  logic rst_async_n,
  input  logic scan_mode,
  output logic rst_sync_n
);

  logic sync_stage1_q;
  logic sync_stage2_q;

  // The pin is sampled like any other asynchronous input, so the domain sees
  // a fall or a rise only at an edge, two edges after the pin.
  always_ff @(posedge clk) begin
    sync_stage1_q <= rst_async_n;
    sync_stage2_q <= sync_stage1_q;
  end

  // Hold the domain out of reset while scan shifts through its flops.
  assign rst_sync_n = sync_stage2_q | scan_mode;

endmodule
