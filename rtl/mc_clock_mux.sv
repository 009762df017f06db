// Clock root selector between the functional clock and the scan clock.
module mc_clock_mux (
  input  logic clk_functional,
  input  logic scan_clk,
  input  logic scan_mode,
  output logic clk_out
);

  // scan_mode is static in each mode, so a plain multiplexer is glitch free.
  assign clk_out = scan_mode ? scan_clk : clk_functional;

endmodule
