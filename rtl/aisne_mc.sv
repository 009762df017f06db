// Top level of the eight-channel GDDR6 memory controller.
module aisne_mc (
  input  logic            clk_mc,
  input  logic            clk_fab,
  input  logic            scan_clk,
  input  logic            scan_mode,
  input  logic            scan_en,
  input  logic [35:0]     scan_in,
  output logic [35:0]     scan_out,
  input  logic            rst_mc_n,
  input  logic            rst_fab_n,

  // FABRIC PORTS
  input  logic [7:0]      fab_req_valid,
  output logic [7:0]      fab_req_ready,
  input  logic [7:0]      fab_req_write,
  input  logic [191:0]    fab_req_addr,
  input  logic [63:0]     fab_req_tag,
  input  logic [2047:0]   fab_req_wdata,
  output logic [7:0]      fab_rsp_valid,
  input  logic [7:0]      fab_rsp_ready,
  output logic [7:0]      fab_rsp_write,
  output logic [63:0]     fab_rsp_tag,
  output logic [7:0]      fab_rsp_error,
  output logic [2047:0]   fab_rsp_rdata,
  output logic            fab_irq,

  // AHB-LITE
  input  logic            ahb_hsel,
  input  logic [31:0]     ahb_haddr,
  input  logic [1:0]      ahb_htrans,
  input  logic            ahb_hwrite,
  input  logic [2:0]      ahb_hsize,
  input  logic [2:0]      ahb_hburst,
  input  logic [3:0]      ahb_hprot,
  input  logic [31:0]     ahb_hwdata,
  input  logic            ahb_hready,
  output logic            ahb_hreadyout,
  output logic            ahb_hresp,
  output logic [31:0]     ahb_hrdata,

  // RING SEGMENT
  input  logic [559:0]    ring_in,
  output logic [559:0]    ring_out,

  // DFI
  output logic [31:0]     dfi_cmd,
  output logic [31:0]     dfi_bank,
  output logic [111:0]    dfi_row,
  output logic [47:0]     dfi_column,
  output logic [7:0]      dfi_cke_n,
  output logic [7:0]      dfi_wrdata_en,
  output logic [2047:0]   dfi_wrdata,
  output logic [255:0]    dfi_wrdata_dbi_n,
  input  logic [7:0]      dfi_rddata_valid,
  input  logic [2047:0]   dfi_rddata,
  input  logic [255:0]    dfi_rddata_dbi_n,
  input  logic [127:0]    dfi_rdcrc,
  input  logic [7:0]      dfi_wrcrc_valid,
  input  logic [127:0]    dfi_wrcrc,
  input  logic [7:0]      dfi_init_complete
);

  localparam int CHANNELS = 8;
  localparam int COMMAND_DEPTH = 16;
  localparam int RELEASE_DEPTH = 8;
  localparam int COMMAND_COUNT_WIDTH = $clog2(COMMAND_DEPTH) + 1;
  localparam int RELEASE_COUNT_WIDTH = $clog2(RELEASE_DEPTH) + 1;

  // CLOCK ROOTS
  logic clk_mc_root;
  logic clk_fab_root;

  mc_clock_mux u_clk_mc_mux (
    .clk_functional (clk_mc),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_mc_root)
  );

  mc_clock_mux u_clk_fab_mux (
    .clk_functional (clk_fab),
    .scan_clk       (scan_clk),
    .scan_mode      (scan_mode),
    .clk_out        (clk_fab_root)
  );

  // RESET SYNCHRONIZERS
  // The AHB-Lite registers take these. Each channel has copies of its own
  // below.
  logic regs_rst_n;       // rst_fab_n in clk_fab
  logic regs_memory_up;   // rst_mc_n in clk_fab

  mc_reset_sync u_reset_sync_fab (
    .clk         (clk_fab_root),
    .rst_async_n (rst_fab_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (regs_rst_n)
  );

  mc_reset_sync u_reset_sync_mc_in_fab (
    .clk         (clk_fab_root),
    .rst_async_n (rst_mc_n),
    .scan_mode   (scan_mode),
    .rst_sync_n  (regs_memory_up)
  );

  // RING STAGE
  mc_ring_stage u_ring_stage (
    .clk      (clk_fab_root),
    .ring_in  (ring_in),
    .ring_out (ring_out)
  );

  // REGISTERS
  logic [160:0] settings_west;
  logic [160:0] settings_east;
  logic [7:0]   settings_self_refresh;
  logic [7:0]   settings_request;
  logic [7:0]   settings_valid;
  logic [7:0]   settings_ack;
  logic [7:0]   cfg_valid;
  logic [7:0]   channel_ready;
  logic [7:0]   pwr_idle;
  logic [7:0]   pwr_self_refresh;
  logic [15:0]  retry_error;

  mc_ahb_regs u_ahb_regs (
    .clk                   (clk_fab_root),
    .rst_n                 (regs_rst_n),
    .memory_up             (regs_memory_up),
    .ahb_hsel              (ahb_hsel),
    .ahb_haddr             (ahb_haddr),
    .ahb_htrans            (ahb_htrans),
    .ahb_hwrite            (ahb_hwrite),
    .ahb_hsize             (ahb_hsize),
    .ahb_hburst            (ahb_hburst),
    .ahb_hprot             (ahb_hprot),
    .ahb_hwdata            (ahb_hwdata),
    .ahb_hready            (ahb_hready),
    .ahb_hreadyout         (ahb_hreadyout),
    .ahb_hresp             (ahb_hresp),
    .ahb_hrdata            (ahb_hrdata),
    .fab_irq               (fab_irq),
    .settings_west         (settings_west),
    .settings_east         (settings_east),
    .settings_self_refresh (settings_self_refresh),
    .settings_request      (settings_request),
    .settings_valid        (settings_valid),
    .settings_ack          (settings_ack),
    .cfg_valid             (cfg_valid),
    .channel_ready         (channel_ready),
    .pwr_idle              (pwr_idle),
    .pwr_self_refresh      (pwr_self_refresh),
    .retry_error           (retry_error)
  );

  // TOP SCAN CHAINS
  // Stitched after placement; the RTL ties their outputs low.
  assign scan_out[35:32] = 4'd0;

  // CHANNELS
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic                                 mc_rst_n;             // rst_mc_n in clk_mc
    logic                                 fab_rst_n;            // rst_fab_n in clk_fab
    logic                                 memory_up;            // rst_mc_n in clk_fab
    logic                                 fabric_up;            // rst_fab_n in clk_mc
    logic                                 command_write_rst_n;
    logic                                 command_read_rst_n;
    logic                                 channel_clk;
    logic                                 channel_enable;
    logic                                 channel_ticked;
    logic                                 pending;

    // fabric side
    logic                                 wbuf_write_enable;
    logic [5:0]                           wbuf_write_index;
    logic                                 rbuf_read_enable;
    logic [5:0]                           rbuf_read_index;
    logic                                 command_push;
    logic [30:0]                          command_push_data;
    logic [COMMAND_COUNT_WIDTH-1:0]       command_count;
    logic [1:0]                           release_valid;
    logic [1:0][7:0]                      release_read_data;
    logic [1:0]                           release_pop;
    logic                                 rebuild_request;
    logic                                 rebuild_done;

    // channel side
    logic                                 command_valid;
    logic [30:0]                          command_data;
    logic                                 command_pop;
    logic [1:0]                           release_push;
    logic [1:0][7:0]                      release_write_data;
    logic [1:0][RELEASE_COUNT_WIDTH-1:0]  release_count;

    // partition boundary
    logic                                 req_valid;
    logic                                 req_ready;
    logic                                 req_write;
    logic [23:0]                          req_addr;
    logic [5:0]                           req_index;
    logic                                 wbuf_rd_en;
    logic [5:0]                           wbuf_rd_index;
    logic [255:0]                         wbuf_rd_data;
    logic                                 wbuf_release_valid;
    logic [5:0]                           wbuf_release_index;
    logic                                 wbuf_release_error;
    logic                                 rret_valid;
    logic [5:0]                           rret_index;
    logic                                 rret_error;
    logic [255:0]                         rret_data;
    logic                                 pwr_refresh_due;
    logic                                 pwr_refresh_done;
    logic [5:0]                           cfg_t_rcd;
    logic [5:0]                           cfg_t_rp;
    logic [6:0]                           cfg_t_ras;
    logic [6:0]                           cfg_t_rc;
    logic [2:0]                           cfg_t_ccdl;
    logic [2:0]                           cfg_t_ccds;
    logic [3:0]                           cfg_t_rrdl;
    logic [3:0]                           cfg_t_rrds;
    logic [5:0]                           cfg_t_faw;
    logic [4:0]                           cfg_t_wtrl;
    logic [4:0]                           cfg_t_wtrs;
    logic [4:0]                           cfg_t_rtw;
    logic [5:0]                           cfg_t_wr;
    logic [3:0]                           cfg_t_rtp;
    logic [7:0]                           cfg_t_rfc;
    logic [4:0]                           cfg_t_xp;
    logic [7:0]                           cfg_t_xs;
    logic [4:0]                           cfg_read_latency;
    logic [4:0]                           cfg_write_latency;
    logic [4:0]                           cfg_wrcrc_latency;
    logic [5:0]                           cfg_wm_high;
    logic [5:0]                           cfg_wm_low;
    logic [7:0]                           cfg_write_age;
    logic [3:0]                           cfg_turnaround_ratio;
    logic [4:0]                           cfg_hit_cap;
    logic [2:0]                           cfg_retry_limit;
    logic                                 cfg_pd_enable;
    logic [7:0]                           cfg_pd_idle;
    logic                                 cfg_self_refresh;
    logic                                 cfg_dbi_enable;

    // CHANNEL RESETS
    // Each channel synchronizes both resets for itself, so that they reach
    // its units from within its column rather than from across the die.
    // Every copy changes only at an edge of its own clock, the partition's
    // rst_mc_n included.
    mc_reset_sync u_reset_sync_mc (
      .clk         (clk_mc_root),
      .rst_async_n (rst_mc_n),
      .scan_mode   (scan_mode),
      .rst_sync_n  (mc_rst_n)
    );

    mc_reset_sync u_reset_sync_fab (
      .clk         (clk_fab_root),
      .rst_async_n (rst_fab_n),
      .scan_mode   (scan_mode),
      .rst_sync_n  (fab_rst_n)
    );

    mc_reset_sync u_reset_sync_mc_in_fab (
      .clk         (clk_fab_root),
      .rst_async_n (rst_mc_n),
      .scan_mode   (scan_mode),
      .rst_sync_n  (memory_up)
    );

    mc_reset_sync u_reset_sync_fab_in_mc (
      .clk         (clk_mc_root),
      .rst_async_n (rst_fab_n),
      .scan_mode   (scan_mode),
      .rst_sync_n  (fabric_up)
    );

    // Both halves of every crossing FIFO are flushed by either reset. A reset
    // held for its least length clears each half's pointers before the other
    // half leaves reset and samples them again.
    assign command_write_rst_n = fab_rst_n & memory_up;
    assign command_read_rst_n = mc_rst_n & fabric_up;

    // FABRIC PORT
    mc_fabric_port #(
      .COMMAND_DEPTH (COMMAND_DEPTH)
    ) u_fabric_port (
      .clk               (clk_fab_root),
      .rst_n             (fab_rst_n),
      .memory_up         (memory_up),
      .settings_valid    (settings_valid[c]),
      .fab_req_valid     (fab_req_valid[c]),
      .fab_req_ready     (fab_req_ready[c]),
      .fab_req_write     (fab_req_write[c]),
      .fab_req_addr      (fab_req_addr[24*c +: 24]),
      .fab_req_tag       (fab_req_tag[8*c +: 8]),
      .fab_rsp_valid     (fab_rsp_valid[c]),
      .fab_rsp_ready     (fab_rsp_ready[c]),
      .fab_rsp_write     (fab_rsp_write[c]),
      .fab_rsp_tag       (fab_rsp_tag[8*c +: 8]),
      .fab_rsp_error     (fab_rsp_error[c]),
      .wbuf_write_enable (wbuf_write_enable),
      .wbuf_write_index  (wbuf_write_index),
      .rbuf_read_enable  (rbuf_read_enable),
      .rbuf_read_index   (rbuf_read_index),
      .command_push      (command_push),
      .command_data      (command_push_data),
      .command_count     (command_count),
      .release_valid     (release_valid),
      .release_data      (release_read_data),
      .release_pop       (release_pop),
      .rebuild_request   (rebuild_request),
      .rebuild_done      (rebuild_done),
      .retry_error       (retry_error[2*c +: 2])
    );

    // CROSSING FIFOS
    mc_command_fifo #(
      .WIDTH (31),
      .DEPTH (COMMAND_DEPTH)
    ) u_command_fifo (
      .write_clk   (clk_fab_root),
      .write_rst_n (command_write_rst_n),
      .write_valid (command_push),
      .write_data  (command_push_data),
      .write_count (command_count),
      .read_clk    (clk_mc_root),
      .read_rst_n  (command_read_rst_n),
      .read_valid  (command_valid),
      .read_data   (command_data),
      .read_pop    (command_pop)
    );

    for (genvar k = 0; k < 2; k++) begin : g_release
      mc_command_fifo #(
        .WIDTH (8),
        .DEPTH (RELEASE_DEPTH)
      ) u_release_fifo (
        .write_clk   (clk_mc_root),
        .write_rst_n (command_read_rst_n),
        .write_valid (release_push[k]),
        .write_data  (release_write_data[k]),
        .write_count (release_count[k]),
        .read_clk    (clk_fab_root),
        .read_rst_n  (command_write_rst_n),
        .read_valid  (release_valid[k]),
        .read_data   (release_read_data[k]),
        .read_pop    (release_pop[k])
      );
    end

    // CHANNEL SIDE
    mc_entry_tracker #(
      .RELEASE_DEPTH (RELEASE_DEPTH)
    ) u_entry_tracker (
      .clk                (clk_mc_root),
      .rst_n              (mc_rst_n),
      .fabric_rst_n       (fabric_up),
      .channel_enable     (channel_enable),
      .channel_ticked     (channel_ticked),
      .command_valid      (command_valid),
      .command_data       (command_data),
      .command_pop        (command_pop),
      .req_valid          (req_valid),
      .req_ready          (req_ready),
      .req_write          (req_write),
      .req_addr           (req_addr),
      .req_index          (req_index),
      .wbuf_release_valid (wbuf_release_valid),
      .wbuf_release_index (wbuf_release_index),
      .wbuf_release_error (wbuf_release_error),
      .rret_valid         (rret_valid),
      .rret_index         (rret_index),
      .rret_error         (rret_error),
      .release_push       (release_push),
      .release_data       (release_write_data),
      .release_count      (release_count),
      .rebuild_request    (rebuild_request),
      .rebuild_done       (rebuild_done),
      .pending            (pending)
    );

    mc_gate_control u_gate_control (
      .clk                   (clk_mc_root),
      .rst_n                 (mc_rst_n),
      .scan_en               (scan_en),
      .gated_clk             (channel_clk),
      .channel_enable        (channel_enable),
      .channel_ticked        (channel_ticked),
      .pending               (pending),
      .req_ready             (req_ready),
      .pwr_idle              (pwr_idle[c]),
      .pwr_self_refresh      (pwr_self_refresh[c]),
      .pwr_refresh_done      (pwr_refresh_done),
      .pwr_refresh_due       (pwr_refresh_due),
      .settings_request      (settings_request[c]),
      .settings              (c < CHANNELS / 2 ? settings_west : settings_east),
      .settings_self_refresh (settings_self_refresh[c]),
      .settings_ack          (settings_ack[c]),
      .channel_ready         (channel_ready[c]),
      .cfg_valid             (cfg_valid[c]),
      .cfg_t_rcd             (cfg_t_rcd),
      .cfg_t_rp              (cfg_t_rp),
      .cfg_t_ras             (cfg_t_ras),
      .cfg_t_rc              (cfg_t_rc),
      .cfg_t_ccdl            (cfg_t_ccdl),
      .cfg_t_ccds            (cfg_t_ccds),
      .cfg_t_rrdl            (cfg_t_rrdl),
      .cfg_t_rrds            (cfg_t_rrds),
      .cfg_t_faw             (cfg_t_faw),
      .cfg_t_wtrl            (cfg_t_wtrl),
      .cfg_t_wtrs            (cfg_t_wtrs),
      .cfg_t_rtw             (cfg_t_rtw),
      .cfg_t_wr              (cfg_t_wr),
      .cfg_t_rtp             (cfg_t_rtp),
      .cfg_t_rfc             (cfg_t_rfc),
      .cfg_t_xp              (cfg_t_xp),
      .cfg_t_xs              (cfg_t_xs),
      .cfg_read_latency      (cfg_read_latency),
      .cfg_write_latency     (cfg_write_latency),
      .cfg_wrcrc_latency     (cfg_wrcrc_latency),
      .cfg_wm_high           (cfg_wm_high),
      .cfg_wm_low            (cfg_wm_low),
      .cfg_write_age         (cfg_write_age),
      .cfg_turnaround_ratio  (cfg_turnaround_ratio),
      .cfg_hit_cap           (cfg_hit_cap),
      .cfg_retry_limit       (cfg_retry_limit),
      .cfg_pd_enable         (cfg_pd_enable),
      .cfg_pd_idle           (cfg_pd_idle),
      .cfg_self_refresh      (cfg_self_refresh),
      .cfg_dbi_enable        (cfg_dbi_enable)
    );

    // BUFFERS
    mc_write_buffer u_write_buffer (
      .write_clk    (clk_fab_root),
      .write_enable (wbuf_write_enable),
      .write_index  (wbuf_write_index),
      .write_data   (fab_req_wdata[256*c +: 256]),
      .read_clk     (clk_mc_root),
      .read_enable  (wbuf_rd_en),
      .read_index   (wbuf_rd_index),
      .read_data    (wbuf_rd_data)
    );

    mc_read_buffer u_read_buffer (
      .write_clk    (clk_mc_root),
      .write_enable (rret_valid & ~rret_error & channel_ticked),
      .write_index  (rret_index),
      .write_data   (rret_data),
      .read_clk     (clk_fab_root),
      .read_enable  (rbuf_read_enable),
      .read_index   (rbuf_read_index),
      .read_data    (fab_rsp_rdata[256*c +: 256])
    );

    // PARTITION
    mc_channel u_channel (
      .clk_mc               (channel_clk),
      .rst_mc_n             (mc_rst_n),
      .scan_en              (scan_en),
      .scan_in              (scan_in[4*c +: 4]),
      .scan_out             (scan_out[4*c +: 4]),
      .req_valid            (req_valid),
      .req_ready            (req_ready),
      .req_write            (req_write),
      .req_addr             (req_addr),
      .req_index            (req_index),
      .wbuf_rd_en           (wbuf_rd_en),
      .wbuf_rd_index        (wbuf_rd_index),
      .wbuf_rd_data         (wbuf_rd_data),
      .wbuf_release_valid   (wbuf_release_valid),
      .wbuf_release_index   (wbuf_release_index),
      .wbuf_release_error   (wbuf_release_error),
      .rret_valid           (rret_valid),
      .rret_index           (rret_index),
      .rret_error           (rret_error),
      .rret_data            (rret_data),
      .cfg_valid            (cfg_valid[c]),
      .cfg_t_rcd            (cfg_t_rcd),
      .cfg_t_rp             (cfg_t_rp),
      .cfg_t_ras            (cfg_t_ras),
      .cfg_t_rc             (cfg_t_rc),
      .cfg_t_ccdl           (cfg_t_ccdl),
      .cfg_t_ccds           (cfg_t_ccds),
      .cfg_t_rrdl           (cfg_t_rrdl),
      .cfg_t_rrds           (cfg_t_rrds),
      .cfg_t_faw            (cfg_t_faw),
      .cfg_t_wtrl           (cfg_t_wtrl),
      .cfg_t_wtrs           (cfg_t_wtrs),
      .cfg_t_rtw            (cfg_t_rtw),
      .cfg_t_wr             (cfg_t_wr),
      .cfg_t_rtp            (cfg_t_rtp),
      .cfg_t_rfc            (cfg_t_rfc),
      .cfg_t_xp             (cfg_t_xp),
      .cfg_t_xs             (cfg_t_xs),
      .cfg_read_latency     (cfg_read_latency),
      .cfg_write_latency    (cfg_write_latency),
      .cfg_wrcrc_latency    (cfg_wrcrc_latency),
      .cfg_wm_high          (cfg_wm_high),
      .cfg_wm_low           (cfg_wm_low),
      .cfg_write_age        (cfg_write_age),
      .cfg_turnaround_ratio (cfg_turnaround_ratio),
      .cfg_hit_cap          (cfg_hit_cap),
      .cfg_retry_limit      (cfg_retry_limit),
      .cfg_pd_enable        (cfg_pd_enable),
      .cfg_pd_idle          (cfg_pd_idle),
      .cfg_self_refresh     (cfg_self_refresh),
      .cfg_dbi_enable       (cfg_dbi_enable),
      .pwr_refresh_due      (pwr_refresh_due),
      .pwr_refresh_done     (pwr_refresh_done),
      .pwr_idle             (pwr_idle[c]),
      .pwr_self_refresh     (pwr_self_refresh[c]),
      .dfi_cmd              (dfi_cmd[4*c +: 4]),
      .dfi_bank             (dfi_bank[4*c +: 4]),
      .dfi_row              (dfi_row[14*c +: 14]),
      .dfi_column           (dfi_column[6*c +: 6]),
      .dfi_cke_n            (dfi_cke_n[c]),
      .dfi_wrdata_en        (dfi_wrdata_en[c]),
      .dfi_wrdata           (dfi_wrdata[256*c +: 256]),
      .dfi_wrdata_dbi_n     (dfi_wrdata_dbi_n[32*c +: 32]),
      .dfi_rddata_valid     (dfi_rddata_valid[c]),
      .dfi_rddata           (dfi_rddata[256*c +: 256]),
      .dfi_rddata_dbi_n     (dfi_rddata_dbi_n[32*c +: 32]),
      .dfi_rdcrc            (dfi_rdcrc[16*c +: 16]),
      .dfi_wrcrc_valid      (dfi_wrcrc_valid[c]),
      .dfi_wrcrc            (dfi_wrcrc[16*c +: 16]),
      .dfi_init_complete    (dfi_init_complete[c])
    );
  end

endmodule
