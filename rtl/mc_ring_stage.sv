// Pipeline register of the ring segment that crosses the block.
module mc_ring_stage #(
  parameter int WIDTH = 560
) (
  input  logic             clk,
  input  logic [WIDTH-1:0] ring_in,
  output logic [WIDTH-1:0] ring_out
);

  always_ff @(posedge clk) begin
    ring_out <= ring_in;
  end

endmodule
