`timescale 1ns/1ps

module four_state_tb;

  import mc_pkg::*;

  localparam int CHANNELS = 8;
  localparam int RESET_CYCLES = 8;          // clk_mc cycles, ten clk_fab cycles
  localparam int INIT_CYCLES = 16;          // clk_mc cycles from release to dfi_init_complete
  localparam int READY_TIMEOUT = 2000;      // clk_fab cycles from release to fab_req_ready
  localparam int SETTLE_CYCLES = 1700;      // clk_mc cycles, more than one refresh interval (1520)
  localparam int REPORT_LIMIT = 20;
  localparam realtime WATCHDOG = 20us;

  // Checking starts this many clk_mc cycles after the power-up release and
  // then runs on every edge to the end, through the two single resets. The
  // deepest reset path to a control output is rst_mc_n seen in clk_fab: two
  // flops of its reset synchronizer, the entry logic's register and the
  // output register, four clk_fab edges. Five clk_mc cycles cover them and
  // the clk_mc path (two synchronizer flops, the regional gate's enable
  // register and the output register).
  localparam int CHECK_DELAY = 5;

  // CLOCKS AND RESETS
  logic clk_mc = 1'b0;
  logic clk_fab = 1'b0;
  logic rst_mc_n;
  logic rst_fab_n;

  always #0.625 clk_mc = ~clk_mc;
  always #0.5 clk_fab = ~clk_fab;

  // IDLE INPUTS
  logic                   scan_clk = 1'b0;
  logic                   scan_mode = 1'b0;
  logic                   scan_en = 1'b0;
  logic [35:0]            scan_in = '0;
  logic [CHANNELS-1:0]    fab_req_valid = '0;
  logic [CHANNELS-1:0]    fab_req_write = '0;
  logic [24*CHANNELS-1:0] fab_req_addr = '0;
  logic [8*CHANNELS-1:0]  fab_req_tag = '0;
  logic [2047:0]          fab_req_wdata = '0;
  logic [CHANNELS-1:0]    fab_rsp_ready = '1;
  logic                   ahb_hsel = 1'b0;
  logic [31:0]            ahb_haddr = '0;
  logic [1:0]             ahb_htrans = 2'b00;
  logic                   ahb_hwrite = 1'b0;
  logic [2:0]             ahb_hsize = 3'd2;
  logic [2:0]             ahb_hburst = '0;
  logic [3:0]             ahb_hprot = '0;
  logic [31:0]            ahb_hwdata = '0;
  logic                   ahb_hready = 1'b1;
  logic [559:0]           ring_in;
  logic [CHANNELS-1:0]    dfi_rddata_valid = '0;
  logic [2047:0]          dfi_rddata = '0;
  logic [255:0]           dfi_rddata_dbi_n = '1;
  logic [127:0]           dfi_rdcrc = '0;
  logic [CHANNELS-1:0]    dfi_wrcrc_valid = '0;
  logic [127:0]           dfi_wrcrc = '0;
  logic [CHANNELS-1:0]    dfi_init_complete = '0;

  // OUTPUTS
  // Data outputs are not checked: fab_rsp_rdata, fab_rsp_tag, dfi_wrdata,
  // dfi_wrdata_dbi_n, ahb_hrdata, ring_out and scan_out. They carry
  // unreset data registers and macro contents by design, and nothing is
  // read or written here, so they hold no defined value.
  logic [35:0]            scan_out;
  logic [CHANNELS-1:0]    fab_req_ready;
  logic [CHANNELS-1:0]    fab_rsp_valid;
  logic [CHANNELS-1:0]    fab_rsp_write;
  logic [8*CHANNELS-1:0]  fab_rsp_tag;
  logic [CHANNELS-1:0]    fab_rsp_error;
  logic [2047:0]          fab_rsp_rdata;
  logic                   fab_irq;
  logic                   ahb_hreadyout;
  logic                   ahb_hresp;
  logic [31:0]            ahb_hrdata;
  logic [559:0]           ring_out;
  logic [4*CHANNELS-1:0]  dfi_cmd;
  logic [4*CHANNELS-1:0]  dfi_bank;
  logic [14*CHANNELS-1:0] dfi_row;
  logic [6*CHANNELS-1:0]  dfi_column;
  logic [CHANNELS-1:0]    dfi_cke_n;
  logic [CHANNELS-1:0]    dfi_wrdata_en;
  logic [2047:0]          dfi_wrdata;
  logic [255:0]           dfi_wrdata_dbi_n;

  aisne_mc dut (
    .clk_mc            (clk_mc),
    .clk_fab           (clk_fab),
    .scan_clk          (scan_clk),
    .scan_mode         (scan_mode),
    .scan_en           (scan_en),
    .scan_in           (scan_in),
    .scan_out          (scan_out),
    .rst_mc_n          (rst_mc_n),
    .rst_fab_n         (rst_fab_n),
    .fab_req_valid     (fab_req_valid),
    .fab_req_ready     (fab_req_ready),
    .fab_req_write     (fab_req_write),
    .fab_req_addr      (fab_req_addr),
    .fab_req_tag       (fab_req_tag),
    .fab_req_wdata     (fab_req_wdata),
    .fab_rsp_valid     (fab_rsp_valid),
    .fab_rsp_ready     (fab_rsp_ready),
    .fab_rsp_write     (fab_rsp_write),
    .fab_rsp_tag       (fab_rsp_tag),
    .fab_rsp_error     (fab_rsp_error),
    .fab_rsp_rdata     (fab_rsp_rdata),
    .fab_irq           (fab_irq),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hburst        (ahb_hburst),
    .ahb_hprot         (ahb_hprot),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hresp         (ahb_hresp),
    .ahb_hrdata        (ahb_hrdata),
    .ring_in           (ring_in),
    .ring_out          (ring_out),
    .dfi_cmd           (dfi_cmd),
    .dfi_bank          (dfi_bank),
    .dfi_row           (dfi_row),
    .dfi_column        (dfi_column),
    .dfi_cke_n         (dfi_cke_n),
    .dfi_wrdata_en     (dfi_wrdata_en),
    .dfi_wrdata        (dfi_wrdata),
    .dfi_wrdata_dbi_n  (dfi_wrdata_dbi_n),
    .dfi_rddata_valid  (dfi_rddata_valid),
    .dfi_rddata        (dfi_rddata),
    .dfi_rddata_dbi_n  (dfi_rddata_dbi_n),
    .dfi_rdcrc         (dfi_rdcrc),
    .dfi_wrcrc_valid   (dfi_wrcrc_valid),
    .dfi_wrcrc         (dfi_wrcrc),
    .dfi_init_complete (dfi_init_complete)
  );

  // RING TRAFFIC
  function automatic logic [559:0] random_ring();
    logic [575:0] words;
    for (int word = 0; word < 18; word++) begin
      words[32*word +: 32] = $urandom;
    end
    return words[559:0];
  endfunction

  initial ring_in = random_ring();

  always @(negedge clk_fab) begin
    ring_in <= random_ring();
  end

  // CHECK RECORD
  typedef enum int {
    KNOWN_FAB_REQ_READY,
    KNOWN_FAB_RSP_VALID,
    KNOWN_FAB_RSP_WRITE,
    KNOWN_FAB_RSP_ERROR,
    KNOWN_FAB_IRQ,
    KNOWN_AHB_HREADYOUT,
    KNOWN_AHB_HRESP,
    KNOWN_DFI_CMD,
    KNOWN_DFI_CKE_N,
    KNOWN_DFI_WRDATA_EN,
    KNOWN_DFI_ADDRESS,
    IDLE_VALUES,
    NOP_BEFORE_INIT,
    READY_LOW_IN_RESET,
    READY_AFTER_RESET,
    CHECK_COUNT
  } check_t;

  localparam int PHASES = 3;

  string check_name [CHECK_COUNT] = '{
    "known_fab_req_ready", "known_fab_rsp_valid", "known_fab_rsp_write",
    "known_fab_rsp_error", "known_fab_irq", "known_ahb_hreadyout",
    "known_ahb_hresp", "known_dfi_cmd", "known_dfi_cke_n",
    "known_dfi_wrdata_en", "known_dfi_address", "idle_values",
    "nop_before_init", "ready_low_in_reset", "ready_after_reset"
  };
  string phase_name [PHASES] = '{"power_up", "reset_mc", "reset_fab"};

  int  samples [PHASES][CHECK_COUNT];
  int  failures [PHASES][CHECK_COUNT];
  int  phase = 0;
  bit  armed = 1'b0;
  bit  fabric_settling = 1'b0;     // AHB-Lite not ready in a fabric reset
  int  reports = 0;

  // Counts one sample and tells whether a failure is still to be printed.
  function automatic bit failed(check_t check, bit ok);
    samples[phase][check]++;
    if (ok) begin
      return 1'b0;
    end
    failures[phase][check]++;
    reports++;
    return reports <= REPORT_LIMIT;
  endfunction

  function automatic void show(check_t check, string detail);
    $display("%0.3f ns %s %s: %s", $realtime, phase_name[phase], check_name[check], detail);
  endfunction

  // clk_mc OUTPUTS
  // Sampled 100 ps after each edge, once the edge's updates have settled.
  always @(posedge clk_mc or negedge clk_mc) begin
    #0.1;
    if (armed) begin
      if (failed(KNOWN_DFI_CMD, !$isunknown(dfi_cmd))) begin
        show(KNOWN_DFI_CMD, $sformatf("dfi_cmd %h", dfi_cmd));
      end
      if (failed(KNOWN_DFI_CKE_N, !$isunknown(dfi_cke_n))) begin
        show(KNOWN_DFI_CKE_N, $sformatf("dfi_cke_n %b", dfi_cke_n));
      end
      if (failed(KNOWN_DFI_WRDATA_EN, !$isunknown(dfi_wrdata_en))) begin
        show(KNOWN_DFI_WRDATA_EN, $sformatf("dfi_wrdata_en %b", dfi_wrdata_en));
      end
      for (int c = 0; c < CHANNELS; c++) begin
        if (!$isunknown(dfi_cmd[4*c +: 4]) && dfi_cmd[4*c +: 4] != CMD_NOP) begin
          if (failed(KNOWN_DFI_ADDRESS, !$isunknown({dfi_bank[4*c +: 4], dfi_row[14*c +: 14], dfi_column[6*c +: 6]}))) begin
            show(KNOWN_DFI_ADDRESS, $sformatf("channel %0d cmd %h bank %h row %h column %h", c, dfi_cmd[4*c +: 4],
                                              dfi_bank[4*c +: 4], dfi_row[14*c +: 14], dfi_column[6*c +: 6]));
          end
        end
      end
      if (failed(IDLE_VALUES, dfi_wrdata_en === '0)) begin
        show(IDLE_VALUES, $sformatf("dfi_wrdata_en %b with no write", dfi_wrdata_en));
      end
      if (dfi_init_complete === '0) begin
        if (failed(NOP_BEFORE_INIT, dfi_cmd === {CHANNELS{CMD_NOP}} && dfi_cke_n === '0)) begin
          show(NOP_BEFORE_INIT, $sformatf("dfi_cmd %h dfi_cke_n %b", dfi_cmd, dfi_cke_n));
        end
      end
    end
  end

  // clk_fab OUTPUTS
  always @(posedge clk_fab or negedge clk_fab) begin
    #0.1;
    if (armed) begin
      if (failed(KNOWN_FAB_REQ_READY, !$isunknown(fab_req_ready))) begin
        show(KNOWN_FAB_REQ_READY, $sformatf("fab_req_ready %b", fab_req_ready));
      end
      if (failed(KNOWN_FAB_RSP_VALID, !$isunknown(fab_rsp_valid))) begin
        show(KNOWN_FAB_RSP_VALID, $sformatf("fab_rsp_valid %b", fab_rsp_valid));
      end
      if (failed(KNOWN_FAB_RSP_WRITE, !$isunknown(fab_rsp_write))) begin
        show(KNOWN_FAB_RSP_WRITE, $sformatf("fab_rsp_write %b", fab_rsp_write));
      end
      if (failed(KNOWN_FAB_RSP_ERROR, !$isunknown(fab_rsp_error))) begin
        show(KNOWN_FAB_RSP_ERROR, $sformatf("fab_rsp_error %b", fab_rsp_error));
      end
      if (failed(KNOWN_FAB_IRQ, !$isunknown(fab_irq))) begin
        show(KNOWN_FAB_IRQ, $sformatf("fab_irq %b", fab_irq));
      end
      if (failed(KNOWN_AHB_HREADYOUT, !$isunknown(ahb_hreadyout))) begin
        show(KNOWN_AHB_HREADYOUT, $sformatf("ahb_hreadyout %b", ahb_hreadyout));
      end
      if (failed(KNOWN_AHB_HRESP, !$isunknown(ahb_hresp))) begin
        show(KNOWN_AHB_HRESP, $sformatf("ahb_hresp %b", ahb_hresp));
      end

      // No request is sent, so no response may appear. AHB-Lite stays
      // ready and OKAY, except that hreadyout is low in a fabric reset and
      // until CHECK_DELAY after it.
      if (failed(IDLE_VALUES, fab_rsp_valid === '0 && fab_irq === 1'b0 && ahb_hresp === 1'b0
                              && (ahb_hreadyout === 1'b1 || fabric_settling))) begin
        show(IDLE_VALUES, $sformatf("fab_rsp_valid %b fab_irq %b ahb_hreadyout %b ahb_hresp %b",
                                    fab_rsp_valid, fab_irq, ahb_hreadyout, ahb_hresp));
      end
    end
  end

  // SEQUENCE
  task automatic wait_ready();
    int cycles;
    cycles = 0;
    while (fab_req_ready !== '1 && cycles < READY_TIMEOUT) begin
      @(negedge clk_fab);
      cycles++;
    end
    if (failed(READY_AFTER_RESET, fab_req_ready === '1)) begin
      show(READY_AFTER_RESET, $sformatf("fab_req_ready %b after %0d clk_fab cycles", fab_req_ready, cycles));
    end else begin
      $display("%0.3f ns %s: every channel ready %0d clk_fab cycles after release", $realtime, phase_name[phase], cycles);
    end
  endtask

  task automatic settle();
    repeat (SETTLE_CYCLES) @(negedge clk_mc);
  endtask

  // Both resets fall before the first clock edge, as at power-up. Each
  // domain runs on its start state until its synchronizer passes the reset
  // on, two edges later, so the design's assertions are held off until the
  // resets have reached every flop. Later the resets move at falling edges of
  // clk_mc, which never meet an edge of clk_fab.
  initial begin
    $assertoff;
    #0.1;
    rst_mc_n = 1'b0;
    rst_fab_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_mc);
    $asserton;
    rst_mc_n = 1'b1;
    rst_fab_n = 1'b1;
    repeat (CHECK_DELAY) @(negedge clk_mc);
    armed = 1'b1;
    repeat (INIT_CYCLES - CHECK_DELAY) @(negedge clk_mc);
    dfi_init_complete = '1;
    wait_ready();
    settle();

    // clk_mc RESET ALONE
    phase = 1;
    rst_mc_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_mc);
    if (failed(READY_LOW_IN_RESET, fab_req_ready === '0)) begin
      show(READY_LOW_IN_RESET, $sformatf("fab_req_ready %b", fab_req_ready));
    end
    rst_mc_n = 1'b1;
    wait_ready();
    settle();

    // clk_fab RESET ALONE
    phase = 2;
    fabric_settling = 1'b1;
    rst_fab_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk_mc);
    if (failed(READY_LOW_IN_RESET, fab_req_ready === '0)) begin
      show(READY_LOW_IN_RESET, $sformatf("fab_req_ready %b", fab_req_ready));
    end
    rst_fab_n = 1'b1;
    repeat (CHECK_DELAY) @(negedge clk_mc);
    fabric_settling = 1'b0;
    wait_ready();
    settle();

    finish();
  end

  initial begin
    #(WATCHDOG);
    $display("watchdog: the sequence did not end within %0t", WATCHDOG);
    finish();
  end

  // SUMMARY
  // A check that was never sampled in a phase fails, since it showed nothing.
  // nop_before_init applies before dfi_init_complete only, and
  // ready_low_in_reset to the single resets only.
  function automatic bit applies(int phase_index, int check);
    if (check == NOP_BEFORE_INIT) begin
      return phase_index == 0;
    end
    if (check == READY_LOW_IN_RESET) begin
      return phase_index != 0;
    end
    return 1'b1;
  endfunction

  task automatic finish();
    int passed;
    int failed_checks;
    passed = 0;
    failed_checks = 0;
    armed = 1'b0;
    for (int p = 0; p < PHASES; p++) begin
      for (int check = 0; check < CHECK_COUNT; check++) begin
        if (applies(p, check)) begin
          if (samples[p][check] == 0 || failures[p][check] != 0) begin
            failed_checks++;
            $display("CHECK %s %s FAIL %0d of %0d samples", phase_name[p], check_name[check],
                     failures[p][check], samples[p][check]);
          end else begin
            passed++;
            $display("CHECK %s %s PASS %0d samples", phase_name[p], check_name[check], samples[p][check]);
          end
        end
      end
    end
    $display("%0d passed, %0d failed", passed, failed_checks);
    if (failed_checks != 0) begin
      $error("control outputs unknown or wrong after reset");
      $display("FOUR STATE FAIL");
    end else begin
      $display("FOUR STATE PASS");
    end
    $finish;
  endtask

endmodule
