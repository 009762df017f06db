`timescale 1ns/1ps

module scan_shift_tb;

  // Chain count, lengths and polarities traced from the netlist, and the
  // level (SCAN_TOP) that they belong to
  `include "scan_chains.svh"

  localparam realtime PERIOD = 10ns;        // scan_clk, 100 MHz
  localparam int PREAMBLE = 64;
  localparam int BLOCK = 64;
  localparam int REPORT_LIMIT = 8;

  // Every chain shifts for twice the longest chain and more, so each sees
  // a pattern longer than itself come out whole behind its fill.
  function automatic int longest();
    int length;
    length = 0;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      if (SCAN_LENGTH[c] > length) begin
        length = SCAN_LENGTH[c];
      end
    end
    return length;
  endfunction

  localparam int CYCLES = 2 * longest() + PREAMBLE + BLOCK;

  // DESIGN IN SHIFT MODE
  // Only the shift controls are driven. Functional inputs float, so an X
  // that reaches a chain through them shows at scan_out.
  logic                   clock = 1'b0;
  logic                   scan_en = 1'b1;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  wire  [SCAN_CHAINS-1:0] scan_out;

  if (SCAN_TOP == "mc_channel") begin : level_partition
    mc_channel dut (
      .clk_mc   (clock),
      .rst_mc_n (1'b1),
      .scan_en  (scan_en),
      .scan_in  (scan_in),
      .scan_out (scan_out)
    );
  end else begin : level_top
    aisne_mc dut (
      .clk_mc    (1'b0),
      .clk_fab   (1'b0),
      .scan_clk  (clock),
      .scan_mode (1'b1),
      .rst_mc_n  (1'b1),
      .rst_fab_n (1'b1),
      .scan_en   (scan_en),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end

  // PATTERN
  // A preamble of 64 bits from a generator seeded by the chain index, then
  // blocks of 64: alternating bits, a walking one, a walking zero and more
  // generator bits. Each block carries generator bits, so a copy of the
  // stream shifted by any other count cannot match a chain's worth of bits.
  bit pattern [SCAN_CHAINS][CYCLES + 1];
  logic observed [SCAN_CHAINS][CYCLES + 1];

  function automatic bit [31:0] next_word(bit [31:0] word);
    word ^= word << 13;
    word ^= word >> 17;
    word ^= word << 5;
    return word;
  endfunction

  task automatic build_patterns();
    bit [31:0] word;
    int block;
    int offset;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      word = 32'h9e37_79b9 ^ (32'(c + 1) * 32'h0001_0003);
      for (int t = 0; t <= CYCLES; t++) begin
        word = next_word(word);
        block = (t - PREAMBLE) / BLOCK;
        offset = (t - PREAMBLE) % BLOCK;
        if (t < PREAMBLE || offset >= 48) begin
          pattern[c][t] = word[31];
        end else if (offset < 16) begin
          pattern[c][t] = offset[0];
        end else if (offset < 32) begin
          pattern[c][t] = (offset - 16) == block % 16;
        end else begin
          pattern[c][t] = (offset - 32) != block % 16;
        end
      end
    end
  endtask

  // SHIFT
  // scan_out is sampled and scan_in set in the low phase, so observed[c][t]
  // is what chain c shows before rising edge t, and a chain of length L
  // shows pattern bit 0 at t = L.
  initial begin
    build_patterns();
    $display("%s: %0d chains, %0d shift cycles at %0.1f ns", SCAN_TOP, SCAN_CHAINS, CYCLES, PERIOD);
    for (int t = 0; t <= CYCLES; t++) begin
      #(PERIOD / 4);
      for (int c = 0; c < SCAN_CHAINS; c++) begin
        observed[c][t] = scan_out[SCAN_OUTPUT[c]];
        scan_in[c] = pattern[c][t];
      end
      #(PERIOD / 4);
      clock = 1'b1;
      #(PERIOD / 2);
      clock = 1'b0;
    end
    finish();
  end

  // MEASURED LENGTH
  // The smallest shift count at which every later bit at scan_out is the
  // stream or its complement, or -1 where none is.
  function automatic bit lines_up(int c, int shift, bit inverted);
    for (int t = shift; t <= CYCLES; t++) begin
      if (observed[c][t] !== (pattern[c][t - shift] ^ inverted)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  function automatic int measure(int c, output bit inverted);
    inverted = 1'b0;
    for (int shift = 0; shift <= CYCLES - PREAMBLE; shift++) begin
      for (int polarity = 0; polarity < 2; polarity++) begin
        if (lines_up(c, shift, polarity[0])) begin
          inverted = polarity[0];
          return shift;
        end
      end
    end
    return -1;
  endfunction

  // The netlist starts from X, so scan_out turns known when the stream's
  // first bit arrives: a second reading of the length.
  function automatic int first_known(int c);
    for (int t = 0; t <= CYCLES; t++) begin
      if (!$isunknown(observed[c][t])) begin
        return t;
      end
    end
    return -1;
  endfunction

  // CHECK
  // Against the netlist's length and polarity: every bit from the fill on
  // must be the stream's, with no X. A wrong measured length or polarity
  // fails the chain even where the bits happen to agree.
  task automatic finish();
    int passed;
    int failed;
    int wrong;
    int unknown;
    int shown;
    int length;
    bit inverted;
    bit expected;
    passed = 0;
    failed = 0;
    for (int c = 0; c < SCAN_CHAINS; c++) begin
      wrong = 0;
      unknown = 0;
      shown = 0;
      for (int t = SCAN_LENGTH[c]; t <= CYCLES; t++) begin
        expected = pattern[c][t - SCAN_LENGTH[c]] ^ SCAN_INVERTS[c];
        if (observed[c][t] !== expected) begin
          wrong++;
          if ($isunknown(observed[c][t])) begin
            unknown++;
          end
          if (shown < REPORT_LIMIT) begin
            shown++;
            $display("  chain %0d cycle %0d: scan_out %b, expected %b", c, t, observed[c][t], expected);
          end
        end
      end
      length = measure(c, inverted);
      if (wrong == 0 && length == SCAN_LENGTH[c] && inverted == SCAN_INVERTS[c]) begin
        passed++;
        $display("CHAIN %0d PASS length %0d measured %0d polarity %s, first known bit at %0d, %0d bits checked", c,
                 SCAN_LENGTH[c], length, inverted ? "inverted" : "same", first_known(c), CYCLES + 1 - SCAN_LENGTH[c]);
      end else begin
        failed++;
        $display("CHAIN %0d FAIL length %0d measured %0d polarity %s measured %s, first known bit at %0d, %0d wrong bits (%0d unknown) of %0d",
                 c, SCAN_LENGTH[c], length, SCAN_INVERTS[c] ? "inverted" : "same", length < 0 ? "none" : inverted ? "inverted" : "same",
                 first_known(c), wrong, unknown, CYCLES + 1 - SCAN_LENGTH[c]);
      end
    end
    $display("%0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $error("scan shift failed on %0d chains", failed);
      $display("SCAN SHIFT FAIL");
    end else begin
      $display("SCAN SHIFT PASS");
    end
    $finish;
  endtask

endmodule
