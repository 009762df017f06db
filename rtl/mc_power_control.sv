// Reset recovery, refresh, power-down and self-refresh sequencing.
module mc_power_control
  import mc_pkg::*;
(
  input  logic       clk,
  input  logic       rst_n,
  input  logic       cfg_valid,
  input  logic       init_complete,
  input  logic       cfg_pd_enable,
  input  logic [7:0] cfg_pd_idle,
  input  logic       cfg_self_refresh,
  input  logic [6:0] cfg_t_ras,
  input  logic [6:0] cfg_t_rc,
  input  logic [3:0] cfg_t_rtp,
  input  logic [5:0] cfg_t_wr,
  input  logic [7:0] cfg_t_rfc,
  input  logic [7:0] cfg_t_xs,
  input  logic [4:0] cfg_t_xp,
  input  logic [5:0] cfg_t_faw,
  input  logic [4:0] cfg_t_wtrl,
  input  logic [4:0] cfg_t_wtrs,
  input  logic [4:0] cfg_t_rtw,
  input  logic [4:0] cfg_read_latency,
  input  logic [4:0] cfg_wrcrc_latency,
  input  logic       refresh_due,
  input  logic       queue_empty,
  input  logic       tracker_empty,
  input  logic       datapath_busy,
  input  logic       input_empty,
  input  logic       request_seen,       // registered req_valid, whatever req_ready
  input  logic       req_ready,
  input  logic [3:0] cmd,
  input  logic       special_fire,
  input  logic       channel_ok,
  input  logic       timers_idle,        // no bank, group or channel timer runs
  output logic       run,
  output logic       accept,
  output logic [3:0] special_request,
  output logic       power_down_exit,
  output logic       self_refresh_exit,
  output logic       dfi_cke_n,
  output logic       pwr_refresh_done,
  output logic       pwr_idle,
  output logic       pwr_self_refresh
);

  typedef enum logic [3:0] {
    WAIT_CONFIG,
    RECOVER_WAIT,
    RECOVER_PREA,
    RECOVER_REF,
    RECOVER_RFC,
    RUN,
    REFRESH_PREA,
    REFRESH_REF,
    DRAIN,
    ENTER_PREA,
    ENTER_SRE,
    SELF_REFRESH,
    EXIT_SELF_REFRESH,
    POWER_DOWN,
    IDLE
  } state_t;

  state_t     state;
  state_t     state_next;
  logic [7:0] wait_count;
  logic [7:0] idle_count;
  logic [1:0] ready_low_count;
  logic       idle_now;
  logic       refresh_served;    // REF issued, due not yet withdrawn
  logic       refresh_wanted;
  logic       wake;
  logic       all_empty;

  // CONDITIONS
  // The due level falls a few cycles after pwr_refresh_done, so a served
  // refresh is ignored until the level has been seen low.
  assign refresh_wanted = refresh_due & ~refresh_served;
  assign all_empty = queue_empty & tracker_empty & ~datapath_busy & input_empty;
  assign idle_now = all_empty & ~request_seen & ~refresh_wanted & ~cfg_self_refresh & (cmd == CMD_NOP);
  assign wake = request_seen | ~input_empty | refresh_wanted | cfg_self_refresh | ~tracker_empty;

  // RECOVERY RULES
  // The bank timers lose the commands sent before a reset, but the device
  // keeps their timing. The recovery wait therefore outlasts every rule that
  // such a command, or the power-down or self-refresh exit at the reset, can
  // impose after it, and the PHY's latencies for its last returns. tRRD and
  // tCCD are shorter than the recovery itself.
  logic [3:0] recover_step;
  logic [7:0] recover_rule;

  always_comb begin
    case (recover_step)
      4'd0: recover_rule = {1'b0, cfg_t_ras};
      4'd1: recover_rule = {1'b0, cfg_t_rc};
      4'd2: recover_rule = {4'd0, cfg_t_rtp};
      4'd3: recover_rule = {2'd0, cfg_t_wr};
      4'd4: recover_rule = cfg_t_rfc;
      4'd5: recover_rule = cfg_t_xs;
      4'd6: recover_rule = {3'd0, cfg_t_xp};
      4'd7: recover_rule = {2'd0, cfg_t_faw};
      4'd8: recover_rule = {3'd0, cfg_t_wtrl};
      4'd9: recover_rule = {3'd0, cfg_t_wtrs};
      4'd10: recover_rule = {3'd0, cfg_t_rtw};
      4'd11: recover_rule = {3'd0, cfg_read_latency};
      4'd12: recover_rule = {3'd0, cfg_wrcrc_latency};
      default: recover_rule = 8'd0;
    endcase
  end

  // NEXT STATE
  always_comb begin
    state_next = state;
    case (state)
      WAIT_CONFIG: begin
        if (cfg_valid & init_complete) begin
          state_next = RECOVER_WAIT;
        end
      end
      RECOVER_WAIT: begin
        if (recover_step == 4'd13 && wait_count == 8'd0) begin
          state_next = RECOVER_PREA;
        end
      end
      RECOVER_PREA: begin
        if (special_fire) begin
          state_next = RECOVER_REF;
        end
      end
      RECOVER_REF: begin
        if (special_fire) begin
          state_next = RECOVER_RFC;
        end
      end
      RECOVER_RFC: begin
        if (channel_ok) begin
          state_next = RUN;
        end
      end
      RUN: begin
        if (refresh_wanted) begin
          state_next = REFRESH_PREA;
        end else if (cfg_self_refresh) begin
          state_next = DRAIN;
        end else if (idle_now && idle_count >= cfg_pd_idle) begin
          state_next = cfg_pd_enable ? POWER_DOWN : IDLE;
        end
      end
      REFRESH_PREA: begin
        if (special_fire) begin
          state_next = REFRESH_REF;
        end
      end
      REFRESH_REF: begin
        if (special_fire) begin
          state_next = RUN;
        end
      end
      DRAIN: begin
        if (refresh_wanted) begin
          state_next = REFRESH_PREA;
        end else if (!cfg_self_refresh) begin
          state_next = RUN;
        end else if (all_empty && cmd == CMD_NOP) begin
          state_next = ENTER_PREA;
        end
      end
      ENTER_PREA: begin
        if (special_fire) begin
          state_next = ENTER_SRE;
        end
      end
      ENTER_SRE: begin
        if (special_fire) begin
          state_next = SELF_REFRESH;
        end
      end
      SELF_REFRESH: begin
        if (!cfg_self_refresh) begin
          state_next = EXIT_SELF_REFRESH;
        end
      end
      EXIT_SELF_REFRESH: begin
        if (channel_ok && !self_refresh_exit) begin
          state_next = RUN;
        end
      end
      POWER_DOWN: begin
        if (wake) begin
          state_next = RUN;
        end
      end
      IDLE: begin
        if (wake) begin
          state_next = RUN;
        end
      end
      default: begin
        state_next = WAIT_CONFIG;
      end
    endcase
  end

  // STATE AND COUNTERS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      state <= WAIT_CONFIG;
      refresh_served <= 1'b0;
      recover_step <= 4'd0;
      wait_count <= 8'd0;
      idle_count <= 8'd0;
    end else begin
      state <= state_next;
      if (special_fire && special_request == CMD_REF) begin
        refresh_served <= 1'b1;
      end else if (!refresh_due) begin
        refresh_served <= 1'b0;
      end

      // One rule a cycle, each restarting the wait if longer than what remains
      if (state == RECOVER_WAIT && recover_step != 4'd13) begin
        recover_step <= recover_step + 4'd1;
      end
      if (state == RECOVER_WAIT && recover_rule >= wait_count) begin
        wait_count <= recover_rule;
      end else if (wait_count != 8'd0) begin
        wait_count <= wait_count - 8'd1;
      end

      if (state == RUN && idle_now) begin
        if (idle_count != 8'hff) begin
          idle_count <= idle_count + 8'd1;
        end
      end else begin
        idle_count <= 8'd0;
      end
    end
  end

  // CLOCK ENABLE AND EXITS
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      dfi_cke_n <= 1'b0;
      power_down_exit <= 1'b0;
      self_refresh_exit <= 1'b0;
      pwr_refresh_done <= 1'b0;
      pwr_self_refresh <= 1'b0;
    end else begin
      power_down_exit <= (state == POWER_DOWN) & (state_next != POWER_DOWN);
      self_refresh_exit <= (state == SELF_REFRESH) & (state_next != SELF_REFRESH);
      if (state_next == POWER_DOWN && state != POWER_DOWN) begin
        dfi_cke_n <= 1'b1;
      end else if (state == ENTER_SRE && special_fire) begin
        dfi_cke_n <= 1'b1;
      end else if ((state == POWER_DOWN || state == SELF_REFRESH) && state_next != state) begin
        dfi_cke_n <= 1'b0;
      end
      pwr_refresh_done <= special_fire & (special_request == CMD_REF);
      if (state == ENTER_SRE && special_fire) begin
        pwr_self_refresh <= 1'b1;
      end else if (state == EXIT_SELF_REFRESH && state_next == RUN) begin
        pwr_self_refresh <= 1'b0;
      end
    end
  end

  // IDLE REPORT
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      ready_low_count <= 2'd0;
      pwr_idle <= 1'b0;
    end else begin
      if (req_ready || !input_empty) begin
        ready_low_count <= 2'd0;
      end else if (ready_low_count != 2'd3) begin
        ready_low_count <= ready_low_count + 2'd1;
      end
      pwr_idle <= (state_next == POWER_DOWN || state_next == IDLE || state_next == SELF_REFRESH) & (state == state_next) & all_empty & ~request_seen & ~refresh_wanted & (ready_low_count == 2'd3) & ~req_ready & (cmd == CMD_NOP) & timers_idle;
    end
  end

  // REQUESTS TO THE SCHEDULER
  always_comb begin
    special_request = CMD_NOP;
    case (state)
      RECOVER_PREA, REFRESH_PREA, ENTER_PREA: special_request = CMD_PREA;
      RECOVER_REF, REFRESH_REF: special_request = CMD_REF;
      ENTER_SRE: special_request = CMD_SRE;
      default: special_request = CMD_NOP;
    endcase
  end

  // SELF-REFRESH ENTRY CHECK
  property self_refresh_entry_empty;
    @(posedge clk) disable iff (rst_n !== 1'b1)
    (special_fire && special_request == CMD_SRE) |-> (all_empty && !req_ready);
  endproperty

  assert property (self_refresh_entry_empty);

  // A refresh during the drain, or a power-down exit, passes through states
  // that accept, so a self-refresh request keeps the input closed in them.
  assign run = (state == RUN) | (state == DRAIN);
  assign accept = ((state == RUN) | (state == REFRESH_PREA) | (state == REFRESH_REF)) & ~cfg_self_refresh;

endmodule
