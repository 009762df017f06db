module gddr6_channel_model #(
  parameter int CHANNEL = -1                // channel number for messages; -1 takes channel_id
) (
  input  logic         clk,
  input  int           channel_id = 0,

  input  logic [3:0]   dfi_cmd,
  input  logic [3:0]   dfi_bank,
  input  logic [13:0]  dfi_row,
  input  logic [5:0]   dfi_column,
  input  logic         dfi_cke_n,
  input  logic         dfi_wrdata_en,
  input  logic [255:0] dfi_wrdata,
  input  logic [31:0]  dfi_wrdata_dbi_n,

  output logic         dfi_rddata_valid,
  output logic [255:0] dfi_rddata,
  output logic [31:0]  dfi_rddata_dbi_n,
  output logic [15:0]  dfi_rdcrc,
  output logic         dfi_wrcrc_valid,
  output logic [15:0]  dfi_wrcrc,
  output logic         dfi_init_complete
);

  // COMMAND CODES
  localparam logic [3:0] NOP  = 4'd0;
  localparam logic [3:0] ACT  = 4'd1;
  localparam logic [3:0] RD   = 4'd2;
  localparam logic [3:0] WR   = 4'd3;
  localparam logic [3:0] PRE  = 4'd4;
  localparam logic [3:0] PREA = 4'd5;
  localparam logic [3:0] REF  = 4'd6;
  localparam logic [3:0] SRE  = 4'd7;

  localparam longint NEVER = -64'sd1000000000;

  // SETTINGS
  int t_rcd = 10;
  int t_rp = 10;
  int t_ras = 23;
  int t_rc = 33;
  int t_ccdl = 2;
  int t_ccds = 1;
  int t_rrdl = 4;
  int t_rrds = 3;
  int t_faw = 24;
  int t_wtrl = 14;
  int t_wtrs = 12;
  int t_rtw = 8;
  int t_wr = 16;
  int t_rtp = 3;
  int t_rfc = 96;
  int t_xp = 6;
  int t_xs = 120;
  int read_latency = 12;
  int write_latency = 8;
  int wrcrc_latency = 10;
  int refresh_interval = 1520;
  bit dbi_enable = 1'b1;

  // ERROR INJECTION
  int rd_crc_error_count = 0;
  int wr_crc_error_count = 0;
  bit stuck_lane_error = 1'b0;
  int init_delay = 16;

  // Unsolicited write CRCs: with no write burst or CRC outstanding and none
  // returned for 16 cycles, the PHY pulses dfi_wrcrc_valid with a random CRC
  // about once in stray_spacing cycles. The controller must ignore it.
  int stray_spacing = 0;                    // 0 for none
  longint stray_crcs = 0;

  // Unsolicited read returns: with no read outstanding, the PHY pulses
  // dfi_rddata_valid once for each count here, with random data and CRC. The
  // controller must ignore them. The bench asks for them only while the
  // controller is idle.
  int stray_reads = 0;
  longint stray_read_returns = 0;

  // Returns next to a command. stray_read_offset arms one read return that
  // many cycles after the next ACT, with random data and DBI and the CRC that
  // matches them, so only its timing tells it from a real burst. A return in
  // or before the cycle of its RD has no command outstanding.
  // stray_crc_at_write arms one random write CRC in the cycle of the next WR.
  int     stray_read_offset = -1;           // -1 for none
  bit     stray_crc_at_write = 1'b0;
  longint stray_read_act = NEVER;           // ACT that armed the return
  longint stray_read_cycle = NEVER;
  longint stray_read_rd = NEVER;            // first RD after that ACT
  longint stray_crc_cycle = NEVER;
  longint stray_crcs_at_write = 0;
  longint stray_read_due = NEVER;

  // Random CRC errors, about wr_crc_error_percent in 100 write bursts and
  // rd_crc_error_percent in 100 read bursts, each with one wire bit flipped.
  // Each address fails at most once, so every failure has exactly one
  // replay, the next WR or RD to its address. With track_replay_cycles set,
  // a replay must be on dfi_cmd in the fourth cycle after its failing
  // dfi_wrcrc_valid or dfi_rddata_valid when, in that cycle, its bank is open
  // at its row with every rule of its command met, no earlier failed command
  // of its kind still waits for its replay, and no refresh runs (no PREA
  // within the service time after it). The bench sends one kind only while
  // tracking, so the channel stays in write drain or in read mode.
  int     wr_crc_error_percent = 0;         // 0 for none
  int     rd_crc_error_percent = 0;         // 0 for none
  bit     track_replay_cycles = 1'b0;
  int     replay_refresh_window = 45;       // refresh service time, cycles
  longint replays_tracked = 0;
  longint replays_checked = 0;
  longint replays_late = 0;
  longint replays_early = 0;
  string  replay_report = "";               // first late or early replay

  // While set, a write burst that never arrives is dropped without a violation.
  // The bench sets it while it holds the controller in clk_mc reset, which
  // flushes write bursts whose WR already reached the device. Nothing else
  // changes: a clk_mc reset of the controller does not reach the device, so
  // open rows and the history behind every timing check carry across it.
  bit controller_reset = 1'b0;

  // STATISTICS
  longint cycles = 0;
  longint rd_count = 0;
  longint wr_count = 0;
  longint act_count = 0;
  longint pre_count = 0;
  longint prea_count = 0;
  longint ref_count = 0;
  longint sre_count = 0;
  longint sre_with_transfers = 0;           // SRE with a read return or write CRC still to come
  longint pd_cycles = 0;
  longint sr_cycles = 0;
  longint busy_data_cycles = 0;
  longint dropped_write_bursts = 0;
  bit in_self_refresh = 1'b0;
  bit in_power_down = 1'b0;
  int open_banks = 0;
  int violations = 0;
  int violation_count [string];             // per rule name

  // MEMORY
  // Keyed by {bank, row, column}, holding data with DBI removed. Unwritten
  // locations read as background().
  logic [255:0] memory [bit [23:0]];

  // BANK STATE
  bit     bank_open [16];
  int     open_row [16];
  longint last_act [16];
  longint last_pre [16];
  longint last_rd [16];
  longint last_wr [16];
  longint last_act_group [4];
  longint last_column_group [4];
  longint last_wr_group [4];
  longint act_window [4];                   // cycles of the last four ACTs
  int     act_window_next = 0;
  longint last_rd_any = NEVER;
  longint last_pre_any = NEVER;
  longint last_ref = NEVER;
  longint last_pd_exit = NEVER;
  longint last_sr_exit = NEVER;
  longint refresh_reference = 0;            // start of the current refresh count
  logic   previous_cke_n = 1'b0;

  // PENDING TRANSFERS
  typedef struct packed {
    longint       due;                      // cycle in which dfi_rddata_valid is seen
    longint       issue;
    bit [23:0]    key;
    logic [255:0] data;
  } read_entry_t;

  typedef struct packed {
    longint    due;                         // cycle in which dfi_wrdata_en must be seen
    longint    issue;
    bit [23:0] key;
    bit        waived;
  } write_entry_t;

  typedef struct packed {
    longint      due;
    logic [15:0] crc;
    bit          failed;                    // corrupted on the wire by the model
    bit [23:0]   key;
  } crc_entry_t;

  typedef struct {
    bit        write;
    longint    crc_cycle;                   // cycle of the failing return
    bit [23:0] key;
    bit        rules_met;
    bit        earlier_waiting;
    longint    replay;
    bit        judged;
  } failed_command_t;

  read_entry_t  pending_reads [$];
  write_entry_t pending_writes [$];
  crc_entry_t   pending_crcs [$];
  longint       returned_bursts = 0;
  longint       received_bursts = 0;
  longint       last_crc_return = NEVER;
  failed_command_t failed_commands [$];
  bit           failed_keys [bit [23:0]];
  longint       prea_cycles [$];

  int           id;
  assign id = (CHANNEL >= 0) ? CHANNEL : channel_id;

  initial begin
    for (int bank = 0; bank < 16; bank++) begin
      bank_open[bank] = 1'b0;
      open_row[bank] = 0;
      last_act[bank] = NEVER;
      last_pre[bank] = NEVER;
      last_rd[bank] = NEVER;
      last_wr[bank] = NEVER;
    end
    for (int group = 0; group < 4; group++) begin
      last_act_group[group] = NEVER;
      last_column_group[group] = NEVER;
      last_wr_group[group] = NEVER;
      act_window[group] = NEVER;
    end
    dfi_rddata_valid = 1'b0;
    dfi_rddata = '0;
    dfi_rddata_dbi_n = '1;
    dfi_rdcrc = '0;
    dfi_wrcrc_valid = 1'b0;
    dfi_wrcrc = '0;
    dfi_init_complete = 1'b0;
  end

  // DATA FUNCTIONS

  // Word i (bits 32*i+31:32*i) of an unwritten burst is
  // ((A * 8 + i + 1) * 32'h9E3779B1) mod 2**32, with A = {bank, row, column}.
  function automatic logic [255:0] background(int bank, int row, int column);
    logic [31:0] address;
    logic [255:0] data;
    address = {8'd0, bank[3:0], row[13:0], column[5:0]};
    for (int word = 0; word < 8; word++) begin
      data[32*word +: 32] = (address * 32'd8 + 32'(word) + 32'd1) * 32'h9E3779B1;
    end
    return data;
  endfunction

  function automatic bit [23:0] memory_key(int bank, int row, int column);
    return {bank[3:0], row[13:0], column[5:0]};
  endfunction

  function logic [255:0] peek(int bank, int row, int column);
    bit [23:0] key;
    key = memory_key(bank, row, column);
    if (memory.exists(key)) begin
      return memory[key];
    end
    return background(bank, row, column);
  endfunction

  function void poke(int bank, int row, int column, logic [255:0] data);
    memory[memory_key(bank, row, column)] = data;
  endfunction

  // Byte j of a burst is bits 8*j+7:8*j (beat j/2, lane j%2).
  function automatic void dbi_encode(input logic [255:0] data, input bit enable,
                                     output logic [255:0] wire_data, output logic [31:0] dbi_n);
    logic [7:0] byte_value;
    for (int j = 0; j < 32; j++) begin
      byte_value = data[8*j +: 8];
      if (enable && (8 - $countones(byte_value)) > 4) begin
        wire_data[8*j +: 8] = ~byte_value;
        dbi_n[j] = 1'b0;
      end else begin
        wire_data[8*j +: 8] = byte_value;
        dbi_n[j] = 1'b1;
      end
    end
  endfunction

  function automatic logic [255:0] dbi_decode(logic [255:0] wire_data, logic [31:0] dbi_n, bit enable);
    logic [255:0] data;
    for (int j = 0; j < 32; j++) begin
      data[8*j +: 8] = (enable && !dbi_n[j]) ? ~wire_data[8*j +: 8] : wire_data[8*j +: 8];
    end
    return data;
  endfunction

  // Bit-serial CRC-8 (x^8+x^2+x+1) of one lane over its 16 beats of data and DBI.
  // Integer arithmetic keeps the simulator's code for it short.
  function automatic logic [7:0] lane_crc(logic [255:0] wire_data, logic [31:0] dbi_n, int lane);
    int unsigned crc;
    int unsigned beat_bits;                 // data bits 7 to 0, then DBI
    int unsigned feedback;
    crc = 0;
    for (int beat = 0; beat < 16; beat++) begin
      beat_bits = {23'd0, wire_data[16*beat + 8*lane +: 8], dbi_n[2*beat + lane]};
      for (int m = 8; m >= 0; m--) begin
        feedback = ((crc >> 7) ^ (beat_bits >> m)) & 1;
        crc = ((crc << 1) & 32'hFF) ^ (feedback * 32'h07);
      end
    end
    return crc[7:0];
  endfunction

  function automatic logic [15:0] burst_crc(logic [255:0] wire_data, logic [31:0] dbi_n);
    return {lane_crc(wire_data, dbi_n, 1), lane_crc(wire_data, dbi_n, 0)};
  endfunction

  // CHECK REPORTING
  function automatic void violation(string rule, string detail);
    violations++;
    if (violation_count.exists(rule)) begin
      violation_count[rule]++;
    end else begin
      violation_count[rule] = 1;
    end
    // Counted and reported by the bench, so the run still ends with its verdict.
    $display("gddr6 channel %0d cycle %0d: %s violated: %s", id, cycles, rule, detail);
  endfunction

  function automatic string command_name(logic [3:0] command);
    case (command)
      ACT: return "ACT";
      RD: return "RD";
      WR: return "WR";
      PRE: return "PRE";
      PREA: return "PREA";
      REF: return "REF";
      SRE: return "SRE";
      default: return $sformatf("code %0d", command);
    endcase
  endfunction

  function automatic bit too_soon(longint since, int minimum);
    return cycles - since < longint'(minimum);
  endfunction

  // Callers test too_soon() first, so text is only built for a violation.
  function automatic void report_gap(string rule, longint since, int minimum,
                                     logic [3:0] command, int bank, string reference, int group);
    string target;
    string source;
    target = (bank >= 0) ? $sformatf("%s to bank %0d", command_name(command), bank) : command_name(command);
    source = (group >= 0) ? $sformatf("%s in group %0d", reference, group) : reference;
    violation(rule, $sformatf("%s %0d cycles after %s, minimum %0d", target, cycles - since, source, minimum));
  endfunction

  function automatic void check_precharge_timing(int bank, logic [3:0] command);
    if (too_soon(last_act[bank], t_ras)) begin
      report_gap("tRAS", last_act[bank], t_ras, command, bank, "ACT", -1);
    end
    if (too_soon(last_wr[bank], t_wr)) begin
      report_gap("tWR", last_wr[bank], t_wr, command, bank, "WR", -1);
    end
    if (too_soon(last_rd[bank], t_rtp)) begin
      report_gap("tRTP", last_rd[bank], t_rtp, command, bank, "RD", -1);
    end
  endfunction

  // Whether a WR to this bank and row would meet every rule in the current
  // cycle, from the commands of the cycles before it.
  function automatic bit write_rules_met(int bank, int row);
    int group;
    group = bank % 4;
    if (previous_cke_n !== 1'b0 || !bank_open[bank] || open_row[bank] != row) begin
      return 1'b0;
    end
    if (too_soon(last_ref, t_rfc) || too_soon(last_pd_exit, t_xp) || too_soon(last_sr_exit, t_xs)
        || too_soon(last_act[bank], t_rcd) || too_soon(last_rd_any, t_rtw)) begin
      return 1'b0;
    end
    for (int other = 0; other < 4; other++) begin
      if (too_soon(last_column_group[other], (other == group) ? t_ccdl : t_ccds)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // The same for a RD.
  function automatic bit read_rules_met(int bank, int row);
    int group;
    group = bank % 4;
    if (previous_cke_n !== 1'b0 || !bank_open[bank] || open_row[bank] != row) begin
      return 1'b0;
    end
    if (too_soon(last_ref, t_rfc) || too_soon(last_pd_exit, t_xp) || too_soon(last_sr_exit, t_xs)
        || too_soon(last_act[bank], t_rcd)) begin
      return 1'b0;
    end
    for (int other = 0; other < 4; other++) begin
      if (too_soon(last_column_group[other], (other == group) ? t_ccdl : t_ccds)
          || too_soon(last_wr_group[other], (other == group) ? t_wtrl : t_wtrs)) begin
        return 1'b0;
      end
    end
    return 1'b1;
  endfunction

  // Draws a number only when enabled, so runs without strays keep their random sequence.
  function automatic bit stray_now(bit quiet);
    return stray_spacing > 0 && quiet && cycles >= longint'(init_delay) && dfi_cke_n === 1'b0 && !controller_reset
           && $urandom_range(stray_spacing - 1) == 0;
  endfunction

  function automatic int count_open_banks();
    int count;
    count = 0;
    for (int bank = 0; bank < 16; bank++) begin
      count += int'(bank_open[bank]);
    end
    return count;
  endfunction

  // COMMAND DECODE AND CHECKS
  task automatic execute_command(logic [3:0] command, int bank, int row, int column);
    int group;
    group = bank % 4;

    // Channel-wide gaps
    if (too_soon(last_ref, t_rfc)) begin
      report_gap("tRFC", last_ref, t_rfc, command, -1, "REF", -1);
    end
    if (too_soon(last_pd_exit, t_xp)) begin
      report_gap("tXP", last_pd_exit, t_xp, command, -1, "power-down exit", -1);
    end
    if (too_soon(last_sr_exit, t_xs)) begin
      report_gap("tXS", last_sr_exit, t_xs, command, -1, "SR exit", -1);
    end

    case (command)
      ACT: begin
        act_count++;
        if (bank_open[bank]) begin
          violation("bank open", $sformatf("ACT to bank %0d, which is open", bank));
        end
        if (too_soon(last_pre[bank], t_rp)) begin
          report_gap("tRP", last_pre[bank], t_rp, command, bank, "PRE", -1);
        end
        if (too_soon(last_act[bank], t_rc)) begin
          report_gap("tRC", last_act[bank], t_rc, command, bank, "ACT", -1);
        end
        for (int other = 0; other < 4; other++) begin
          if (other == group) begin
            if (too_soon(last_act_group[other], t_rrdl)) begin
              report_gap("tRRDL", last_act_group[other], t_rrdl, command, bank, "ACT", other);
            end
          end else begin
            if (too_soon(last_act_group[other], t_rrds)) begin
              report_gap("tRRDS", last_act_group[other], t_rrds, command, bank, "ACT", other);
            end
          end
        end
        if (too_soon(act_window[act_window_next], t_faw)) begin
          report_gap("tFAW", act_window[act_window_next], t_faw, command, bank, "fourth last ACT", -1);
        end
        act_window[act_window_next] = cycles;
        act_window_next = (act_window_next + 1) % 4;
        bank_open[bank] = 1'b1;
        open_row[bank] = row;
        last_act[bank] = cycles;
        last_act_group[group] = cycles;
        if (stray_read_offset >= 0) begin
          stray_read_act = cycles;
          stray_read_due = cycles + longint'(stray_read_offset);
          stray_read_rd = NEVER;
          stray_read_offset = -1;
        end
      end

      RD, WR: begin
        if (!bank_open[bank]) begin
          violation("bank closed", $sformatf("%s to bank %0d, which is closed", command_name(command), bank));
        end
        if (too_soon(last_act[bank], t_rcd)) begin
          report_gap("tRCD", last_act[bank], t_rcd, command, bank, "ACT", -1);
        end
        for (int other = 0; other < 4; other++) begin
          if (other == group) begin
            if (too_soon(last_column_group[other], t_ccdl)) begin
              report_gap("tCCDL", last_column_group[other], t_ccdl, command, bank, "RD or WR", other);
            end
          end else begin
            if (too_soon(last_column_group[other], t_ccds)) begin
              report_gap("tCCDS", last_column_group[other], t_ccds, command, bank, "RD or WR", other);
            end
          end
        end
        last_column_group[group] = cycles;
        if (command == RD) begin
          read_entry_t entry;
          rd_count++;
          for (int other = 0; other < 4; other++) begin
            if (other == group) begin
              if (too_soon(last_wr_group[other], t_wtrl)) begin
                report_gap("tWTRL", last_wr_group[other], t_wtrl, command, bank, "WR", other);
              end
            end else begin
              if (too_soon(last_wr_group[other], t_wtrs)) begin
                report_gap("tWTRS", last_wr_group[other], t_wtrs, command, bank, "WR", other);
              end
            end
          end
          last_rd[bank] = cycles;
          last_rd_any = cycles;
          if (stray_read_act != NEVER && stray_read_rd == NEVER) begin
            stray_read_rd = cycles;
          end
          entry.due = cycles + longint'(read_latency);
          entry.issue = cycles;
          entry.key = memory_key(bank, open_row[bank], column);
          entry.data = peek(bank, open_row[bank], column);
          pending_reads.push_back(entry);
          note_replay(1'b0, entry.key);
        end else begin
          write_entry_t entry;
          wr_count++;
          if (too_soon(last_rd_any, t_rtw)) begin
            report_gap("tRTW", last_rd_any, t_rtw, command, bank, "RD", -1);
          end
          last_wr[bank] = cycles;
          last_wr_group[group] = cycles;
          entry.due = cycles + longint'(write_latency);
          entry.issue = cycles;
          entry.key = memory_key(bank, open_row[bank], column);
          entry.waived = 1'b0;
          pending_writes.push_back(entry);
          if (stray_crc_at_write) begin
            stray_crc_cycle = cycles;
            stray_crc_at_write = 1'b0;
          end
          note_replay(1'b1, entry.key);
        end
      end

      // A PRE to a closed bank is legal and restarts that bank's tRP.
      PRE: begin
        pre_count++;
        if (bank_open[bank]) begin
          check_precharge_timing(bank, PRE);
        end
        bank_open[bank] = 1'b0;
        last_pre[bank] = cycles;
        last_pre_any = cycles;
      end

      PREA: begin
        prea_count++;
        if (track_replay_cycles) begin
          prea_cycles.push_back(cycles);
        end
        for (int each = 0; each < 16; each++) begin
          if (bank_open[each]) begin
            check_precharge_timing(each, PREA);
          end
          bank_open[each] = 1'b0;
          last_pre[each] = cycles;
        end
        last_pre_any = cycles;
      end

      REF, SRE: begin
        if (count_open_banks() != 0) begin
          violation("all banks precharged", $sformatf("%s with %0d banks open", command_name(command), count_open_banks()));
        end
        if (too_soon(last_pre_any, t_rp)) begin
          report_gap("tRP", last_pre_any, t_rp, command, -1, "PRE or PREA", -1);
        end
        if (command == REF) begin
          for (int each = 0; each < 16; each++) begin
            if (too_soon(last_act[each], t_rc)) begin
              report_gap("tRC", last_act[each], t_rc, command, each, "ACT", -1);
            end
          end
          ref_count++;
          last_ref = cycles;
          refresh_reference = cycles;
        end else begin
          sre_count++;
          if (pending_reads.size() != 0 || pending_writes.size() != 0 || pending_crcs.size() != 0) begin
            sre_with_transfers++;
          end
          if (dfi_cke_n === 1'b1 && previous_cke_n === 1'b0) begin
            in_self_refresh = 1'b1;
          end else begin
            violation("power state", "SRE without dfi_cke_n rising in the same cycle");
          end
        end
      end

      default: begin
        violation("command code", $sformatf("undefined dfi_cmd %0d", command));
      end
    endcase
    open_banks = count_open_banks();
  endtask

  // REPLAY TIMING
  // The first WR or RD to a failed address after its failure is its replay.
  function automatic void note_replay(bit write, bit [23:0] key);
    foreach (failed_commands[index]) begin
      if (failed_commands[index].write == write && failed_commands[index].key == key
          && failed_commands[index].replay == NEVER) begin
        failed_commands[index].replay = cycles;
        break;
      end
    end
  endfunction

  // Judges each failed command once the service time after its fourth cycle
  // has passed, when a refresh that held that cycle has shown its PREA.
  function automatic void judge_replays();
    foreach (failed_commands[index]) begin
      failed_command_t entry;
      longint          slot;
      bit              refresh_near;
      string           failure;
      string           detail;
      string           kind;
      string           command;
      entry = failed_commands[index];
      kind = "read";
      command = "RD";
      if (entry.write) begin
        kind = "write";
        command = "WR";
      end
      slot = entry.crc_cycle + 4;
      if (entry.judged || cycles < slot + longint'(replay_refresh_window)) begin
        continue;
      end
      failed_commands[index].judged = 1'b1;
      failure = $sformatf("%s CRC of bank %0d row %0d column %0d failed in cycle %0d", kind,
                          entry.key[23:20], entry.key[19:6], entry.key[5:0], entry.crc_cycle);
      detail = $sformatf("%s, replay %s in cycle %0d", failure, command, entry.replay);
      if (entry.replay == NEVER) begin
        detail = $sformatf("%s, no replay %s by cycle %0d", failure, command, cycles);
      end
      if (entry.replay != NEVER && entry.replay < slot) begin
        replays_early++;
        if (replay_report == "") begin
          replay_report = $sformatf("%s, before the fourth cycle %0d", detail, slot);
        end
      end
      refresh_near = 1'b0;
      foreach (prea_cycles[position]) begin
        if (prea_cycles[position] >= slot && prea_cycles[position] <= slot + longint'(replay_refresh_window)) begin
          refresh_near = 1'b1;
        end
      end
      if (entry.rules_met && !entry.earlier_waiting && !refresh_near) begin
        replays_checked++;
        if (entry.replay != slot) begin
          replays_late++;
          if (replay_report == "") begin
            replay_report = $sformatf("%s, expected in cycle %0d with its bank open, every rule of its %s met and no failed %s waiting",
                                      detail, slot, command, kind);
          end
        end
      end
    end
  endfunction

  // Starts following failed commands afresh.
  function void track_replays(bit enable);
    track_replay_cycles = enable;
    failed_commands.delete();
    failed_keys.delete();
    prea_cycles.delete();
    replays_tracked = 0;
    replays_checked = 0;
    replays_late = 0;
    replays_early = 0;
    replay_report = "";
  endfunction

  // WRITE BURST RECEIVE
  task automatic receive_write(write_entry_t entry);
    logic [255:0] wire_data;
    logic [31:0]  dbi_n;
    logic [255:0] data;
    logic [15:0]  crc;
    crc_entry_t   response;
    int           error_byte;

    wire_data = dfi_wrdata;
    dbi_n = dfi_wrdata_dbi_n;
    for (int j = 0; j < 32; j++) begin
      if (dbi_enable) begin
        if (dbi_n[j] ? (8 - $countones(wire_data[8*j +: 8])) > 4 : (8 - $countones(wire_data[8*j +: 8])) >= 4) begin
          violation("write DBI", $sformatf("byte %0d sent as %02h with dbi_n %0d", j, wire_data[8*j +: 8], dbi_n[j]));
          break;
        end
      end else if (!dbi_n[j]) begin
        violation("write DBI", $sformatf("byte %0d has dbi_n 0 with DBI off", j));
        break;
      end
    end

    // Injected error flips one wire bit, so the stored data and the CRC both
    // reflect a corrupted transfer, as a bit error on the link would.
    response.failed = 1'b0;
    if (wr_crc_error_count > 0) begin
      wr_crc_error_count--;
      response.failed = 1'b1;
    end else if (wr_crc_error_percent > 0 && !failed_keys.exists(entry.key)
                 && $urandom_range(99) < wr_crc_error_percent) begin
      failed_keys[entry.key] = 1'b1;
      response.failed = 1'b1;
    end
    if (response.failed) begin
      error_byte = int'(received_bursts % 32);
      wire_data[8*error_byte] = ~wire_data[8*error_byte];
    end

    data = dbi_decode(wire_data, dbi_n, dbi_enable);
    memory[entry.key] = data;
    foreach (pending_reads[index]) begin
      if (pending_reads[index].key == entry.key && pending_reads[index].issue > entry.issue) begin
        pending_reads[index].data = data;
      end
    end

    crc = burst_crc(wire_data, dbi_n);
    if (stuck_lane_error) begin
      crc[7:0] = ~crc[7:0];
    end
    response.due = cycles + longint'(wrcrc_latency);
    response.crc = crc;
    response.key = entry.key;
    pending_crcs.push_back(response);
    received_bursts++;
  endtask

  // CYCLE
  // Inputs are sampled and outputs driven at the falling edge, half a cycle
  // clear of the controller's rising edge, so neither side depends on delta
  // ordering through clock gates or gate-level flops. A value driven here is
  // captured by the controller at the next rising edge, as from a register.
  // A falling edge at time zero comes from the clock net's start value, not
  // from the clock, so the model starts at the first real edge.
  always @(negedge clk) if ($realtime > 0.0) begin
    logic        initialized;
    logic        command_known;
    logic [3:0]  command;
    int          bank;
    logic        read_now;

    initialized = (cycles >= longint'(init_delay));
    command_known = !$isunknown(dfi_cmd);
    command = command_known ? dfi_cmd : NOP;
    bank = int'(dfi_bank);

    // Unknown control
    if (initialized) begin
      if ($isunknown({dfi_cmd, dfi_cke_n, dfi_wrdata_en})) begin
        violation("unknown", $sformatf("dfi_cmd %b dfi_cke_n %b dfi_wrdata_en %b", dfi_cmd, dfi_cke_n, dfi_wrdata_en));
      end else if (command != NOP && $isunknown({dfi_bank, dfi_row, dfi_column})) begin
        violation("unknown", $sformatf("dfi_bank %b dfi_row %b dfi_column %b with dfi_cmd %0d", dfi_bank, dfi_row, dfi_column, command));
      end
    end else begin
      if (command != NOP || dfi_cke_n === 1'b1) begin
        violation("init", $sformatf("dfi_cmd %0d dfi_cke_n %b before dfi_init_complete", command, dfi_cke_n));
      end
      refresh_reference = cycles;
    end

    // Power-down and self-refresh
    if (previous_cke_n === 1'b1 && dfi_cke_n === 1'b0) begin
      if (in_self_refresh) begin
        in_self_refresh = 1'b0;
        last_sr_exit = cycles;
        refresh_reference = cycles;
      end else begin
        last_pd_exit = cycles;
      end
    end
    if (dfi_cke_n === 1'b1 && command != NOP && !(command == SRE && previous_cke_n === 1'b0)) begin
      violation("power state", $sformatf("dfi_cmd %0d while dfi_cke_n is high", command));
    end

    // Replay conditions in the fourth cycle, before this cycle's command
    foreach (failed_commands[index]) begin
      if (failed_commands[index].crc_cycle + 4 == cycles) begin
        int bank;
        int row;
        bank = int'(failed_commands[index].key[23:20]);
        row = int'(failed_commands[index].key[19:6]);
        failed_commands[index].rules_met = failed_commands[index].write ? write_rules_met(bank, row)
                                                                        : read_rules_met(bank, row);
        for (int earlier = 0; earlier < index; earlier++) begin
          if (failed_commands[earlier].write == failed_commands[index].write
              && failed_commands[earlier].replay == NEVER) begin
            failed_commands[index].earlier_waiting = 1'b1;
          end
        end
      end
    end

    if (command != NOP && !$isunknown({dfi_bank, dfi_row, dfi_column})) begin
      execute_command(command, bank, int'(dfi_row), int'(dfi_column));
    end
    judge_replays();
    in_power_down = (dfi_cke_n === 1'b1) && !in_self_refresh;

    // Refresh interval
    if (!in_self_refresh && cycles - refresh_reference > 9 * longint'(refresh_interval)) begin
      violation("refresh", $sformatf("no REF for %0d cycles, limit 9 intervals of %0d", cycles - refresh_reference, refresh_interval));
      refresh_reference = cycles;
    end

    // Write data
    if (controller_reset) begin
      foreach (pending_writes[index]) begin
        pending_writes[index].waived = 1'b1;
      end
    end
    if (pending_writes.size() > 0 && pending_writes[0].due <= cycles) begin
      write_entry_t entry;
      entry = pending_writes.pop_front();
      if (dfi_wrdata_en === 1'b1) begin
        receive_write(entry);
      end else if (entry.waived) begin
        dropped_write_bursts++;
      end else begin
        violation("write data", $sformatf("no dfi_wrdata_en %0d cycles after WR at cycle %0d", write_latency, entry.issue));
      end
    end else if (dfi_wrdata_en === 1'b1) begin
      violation("write data", "dfi_wrdata_en without a WR write_latency cycles earlier");
    end

    // Read return
    read_now = 1'b0;
    if (pending_reads.size() > 0 && pending_reads[0].due <= cycles) begin
      read_entry_t  entry;
      logic [255:0] wire_data;
      logic [31:0]  dbi_n;
      logic [15:0]  crc;
      entry = pending_reads.pop_front();
      dbi_encode(entry.data, dbi_enable, wire_data, dbi_n);
      crc = burst_crc(wire_data, dbi_n);
      if (rd_crc_error_count > 0) begin
        rd_crc_error_count--;
        crc = crc ^ (16'h0001 << (returned_bursts % 16));
      end else if (rd_crc_error_percent > 0 && !failed_keys.exists(entry.key)
                   && $urandom_range(99) < rd_crc_error_percent) begin
        int error_byte;
        error_byte = int'(returned_bursts % 32);
        wire_data[8*error_byte] = ~wire_data[8*error_byte];
        failed_keys[entry.key] = 1'b1;
        if (track_replay_cycles) begin
          failed_commands.push_back('{write: 1'b0, crc_cycle: cycles, key: entry.key, rules_met: 1'b0, earlier_waiting: 1'b0,
                                      replay: NEVER, judged: 1'b0});
          replays_tracked++;
        end
      end
      if (stuck_lane_error) begin
        crc[7:0] = ~crc[7:0];
      end
      returned_bursts++;
      read_now = 1'b1;
      dfi_rddata_valid <= 1'b1;
      dfi_rddata <= wire_data;
      dfi_rddata_dbi_n <= dbi_n;
      dfi_rdcrc <= crc;
    end else if (stray_read_due == cycles) begin
      logic [255:0] wire_data;
      logic [31:0]  dbi_n;
      wire_data = {8{$urandom()}};
      dbi_n = $urandom();
      stray_read_cycle = cycles;
      stray_read_due = NEVER;
      dfi_rddata_valid <= 1'b1;
      dfi_rddata <= wire_data;
      dfi_rddata_dbi_n <= dbi_n;
      dfi_rdcrc <= burst_crc(wire_data, dbi_n);
    end else if (stray_reads > 0 && pending_reads.size() == 0 && !controller_reset && dfi_cke_n === 1'b0) begin
      stray_reads--;
      stray_read_returns++;
      dfi_rddata_valid <= 1'b1;
      dfi_rddata <= {8{$urandom()}};
      dfi_rddata_dbi_n <= $urandom();
      dfi_rdcrc <= 16'($urandom());
    end else begin
      dfi_rddata_valid <= 1'b0;
    end

    // Write CRC return
    if (pending_crcs.size() > 0 && pending_crcs[0].due <= cycles) begin
      crc_entry_t response;
      response = pending_crcs.pop_front();
      last_crc_return = cycles;
      dfi_wrcrc_valid <= 1'b1;
      dfi_wrcrc <= response.crc;
      if (response.failed && track_replay_cycles) begin
        failed_commands.push_back('{write: 1'b1, crc_cycle: cycles, key: response.key, rules_met: 1'b0, earlier_waiting: 1'b0,
                                    replay: NEVER, judged: 1'b0});
        replays_tracked++;
      end
    end else if (stray_crc_cycle == cycles) begin
      stray_crcs_at_write++;
      dfi_wrcrc_valid <= 1'b1;
      dfi_wrcrc <= 16'($urandom());
    end else if (stray_now(pending_writes.size() == 0 && pending_crcs.size() == 0 && !too_soon(last_crc_return, 16))) begin
      stray_crcs++;
      dfi_wrcrc_valid <= 1'b1;
      dfi_wrcrc <= 16'($urandom());
    end else begin
      dfi_wrcrc_valid <= 1'b0;
    end

    // Statistics
    if (read_now || dfi_wrdata_en === 1'b1) begin
      busy_data_cycles++;
    end
    if (in_power_down) begin
      pd_cycles++;
    end
    if (in_self_refresh) begin
      sr_cycles++;
    end

    dfi_init_complete <= initialized;
    previous_cke_n = dfi_cke_n;
    cycles++;
  end

endmodule
