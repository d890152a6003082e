module tmc_sdram_model
  import tmc_tb_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,                    // observed only, the SDRAM has no reset
  input  logic         phy_cs_n,
  input  logic         phy_ras_n,
  input  logic         phy_cas_n,
  input  logic         phy_we_n,
  input  logic         phy_cke,
  input  logic [1:0]   phy_ba,
  input  logic [13:0]  phy_addr,
  input  logic [143:0] phy_wrdata,
  input  logic         phy_wrdata_en,
  output logic [143:0] phy_rddata,
  output logic         phy_rddata_valid
);

  // TIMING IN FORCE
  int trcd = DEFAULT_TRCD;
  int trp = DEFAULT_TRP;
  int tras = DEFAULT_TRAS;
  int trc = DEFAULT_TRC;
  int twr = DEFAULT_TWR;
  int trfc = DEFAULT_TRFC;
  int tmrd = DEFAULT_TMRD;
  int trefi = DEFAULT_TREFI;

  // BANK STATE
  longint now = 0;
  bit bank_open [BANKS];
  logic [13:0] bank_row [BANKS];
  longint last_act [BANKS];
  longint last_pre [BANKS];
  longint last_read [BANKS];
  longint last_write [BANKS];
  longint last_ref = -1000;
  longint last_mrs = -1000;
  bit mode_set = 1'b0;
  bit refresh_late_flagged = 1'b0;

  // INITIALISATION AFTER EACH RESET
  localparam int INIT_NONE = 0;
  localparam int INIT_PRECHARGE = 1;
  localparam int INIT_REFRESH = 2;
  localparam int INIT_MODE = 3;
  int init_step = INIT_NONE;
  int init_refreshes = 0;
  longint reset_release_cycle = 0;
  longint periodic_refreshes = 0;
  longint refresh_ticks = 0;                     // tREFI periods since the release of rst_n
  int refresh_timer = 0;
  bit refresh_count_flagged = 1'b0;
  longint init_done_cycle = -1;
  bit rst_n_seen = 1'b0;
  bit in_reset = 1'b1;
  longint reset_edges = 0;
  longint last_reset_cycle = 0;

  // ARRAY
  logic [LINE_WORDS-1:0][71:0] memory [logic [22:0]];
  bit poisoned [logic [22:0]];
  logic [LINE_WORDS-1:0][71:0] injection [logic [22:0]];

  // DATA PIPES
  typedef struct {
    longint cycle;
    logic [22:0] line;
    logic [LINE_WORDS-1:0][71:0] words;
    logic [LINE_WORDS-1:0][71:0] flips;
    bit lost;
  } burst_t;
  burst_t write_pipe [$];
  burst_t read_pipe [$];

  // DATA BUS AND COUNTERS
  longint dq_last_clock = -100;
  longint busy_clocks = 0;
  longint read_commands = 0;
  longint write_commands = 0;
  longint act_commands = 0;
  longint pre_commands = 0;
  longint ref_commands = 0;

  // Column events for the scoreboard, in the order the data moved.
  column_event_t events [$];

  // Last non-NOP command, for monitors in the bench.
  logic [3:0] last_command = CMD_NOP;
  longint last_command_cycle = -1;

  bit trace = 1'b0;

  initial begin
    trace = $test$plusargs("trace_phy");
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      last_act[b] = -1000;
      last_pre[b] = -1000;
      last_read[b] = -1000;
      last_write[b] = -1000;
    end
    phy_rddata = '0;
    phy_rddata_valid = 1'b0;
  end

  // CONTROL FROM THE BENCH
  function automatic void set_timing(int rcd, int rp, int ras, int rc, int wr, int rfc, int mrd,
                                     int refi);
    trcd = rcd;
    trp = rp;
    tras = ras;
    trc = rc;
    twr = wr;
    trfc = rfc;
    tmrd = mrd;
    trefi = refi;
  endfunction

  function automatic void inject(logic [22:0] line, logic [LINE_WORDS-1:0][71:0] flips);
    injection[line] = flips;
  endfunction

  function automatic logic [LINE_WORDS-1:0][71:0] peek(logic [22:0] line);
    if (memory.exists(line)) return memory[line];
    return '0;
  endfunction

  function automatic bit is_open(int bank);
    return bank_open[bank];
  endfunction

  function automatic logic [13:0] open_row(int bank);
    return bank_row[bank];
  endfunction

  // CHECKS
  function automatic void violation(string what);
    $error("[cycle %0d] SDRAM model: %s", now, what);
  endfunction

  function automatic void need(longint since, int cycles, string what);
    if (now - since < longint'(cycles)) begin
      violation($sformatf("%s: %0d cycles, needs %0d", what, now - since, cycles));
    end
  endfunction

  function automatic string command_name(logic [3:0] command);
    case (command)
      CMD_ACT: return "ACT";
      CMD_READ: return "READ";
      CMD_WRITE: return "WRITE";
      CMD_PRE: return "PRE";
      CMD_REF: return "REF";
      CMD_MRS: return "MRS";
      default: return $sformatf("command %b", command);
    endcase
  endfunction

  // Every command waits for a refresh and a mode register set before it.
  function automatic void check_after_ref_mrs(logic [3:0] command);
    need(last_ref, trfc, $sformatf("tRFC before %s", command_name(command)));
    need(last_mrs, tmrd, $sformatf("tMRD before %s", command_name(command)));
  endfunction

  function automatic void check_all_idle(string what);
    for (int b = 0; b < BANKS; b++) begin
      if (bank_open[b]) violation($sformatf("%s with bank %0d open", what, b));
      need(last_pre[b], trp, $sformatf("tRP of bank %0d before %s", b, what));
    end
  endfunction

  function automatic void check_precharge(int b);
    if (!bank_open[b]) return;
    need(last_act[b], tras, $sformatf("tRAS on bank %0d", b));
    need(last_write[b], twr, $sformatf("tWR on bank %0d", b));
    need(last_read[b], TRTP, $sformatf("tRTP on bank %0d", b));
  endfunction

  // Claims SDRAM clocks [first, first + 7] of the data bus.
  function automatic void claim_bus(longint first, string what);
    if (first <= dq_last_clock) begin
      violation($sformatf("%s data at SDRAM clock %0d overlaps a burst ending at clock %0d",
                          what, first, dq_last_clock));
    end
    dq_last_clock = first + 7;
    busy_clocks += 8;
  endfunction

  function automatic void init_sequence(logic [3:0] command);
    case (init_step)
      INIT_PRECHARGE: begin
        if (command == CMD_PRE && phy_addr[10]) begin
          init_step = INIT_REFRESH;
          init_refreshes = 0;
        end else begin
          violation($sformatf("%s before PRECHARGE ALL in the initialisation", command_name(command)));
        end
      end
      INIT_REFRESH: begin
        if (command == CMD_REF) begin
          init_refreshes++;
          if (init_refreshes == INIT_REFRESHES) init_step = INIT_MODE;
        end else begin
          violation($sformatf("%s after %0d of %0d initialisation refreshes", command_name(command),
                              init_refreshes, INIT_REFRESHES));
        end
      end
      INIT_MODE: begin
        if (command == CMD_MRS) begin
          init_step = INIT_NONE;
          init_done_cycle = now;
        end else begin
          violation($sformatf("%s where the initialisation needs MRS", command_name(command)));
        end
      end
      default: ;
    endcase
  endfunction

  // COMMANDS
  function automatic void execute(logic [3:0] command);
    int b;
    b = int'(phy_ba);
    if (trace) $display("[cycle %0d] phy %s ba %0d addr %h", now, command_name(command), phy_ba, phy_addr);
    last_command = command;
    last_command_cycle = now;
    if (init_step != INIT_NONE) init_sequence(command);
    check_after_ref_mrs(command);
    case (command)
      CMD_ACT: begin
        act_commands++;
        if (!mode_set) violation("ACT before the first mode register set");
        if (bank_open[b]) violation($sformatf("ACT to bank %0d with row %0d open", b, bank_row[b]));
        need(last_pre[b], trp, $sformatf("tRP on bank %0d", b));
        need(last_act[b], trc, $sformatf("tRC on bank %0d", b));
        bank_open[b] = 1'b1;
        bank_row[b] = phy_addr;
        last_act[b] = now;
      end
      CMD_READ, CMD_WRITE: begin
        burst_t burst;
        if (!mode_set) violation($sformatf("%s before the first mode register set", command_name(command)));
        if (!bank_open[b]) violation($sformatf("%s to closed bank %0d", command_name(command), b));
        need(last_act[b], trcd, $sformatf("tRCD on bank %0d", b));
        if (phy_addr[2:0] != 3'b000 || phy_addr[13:10] != 4'b0000) begin
          violation($sformatf("%s column address %h is not a line start without auto-precharge",
                              command_name(command), phy_addr));
        end
        burst.cycle = now;
        burst.line = {bank_row[b], phy_ba, phy_addr[9:3]};
        burst.words = '0;
        burst.flips = '0;
        burst.lost = 1'b0;
        if (command == CMD_READ) begin
          read_commands++;
          claim_bus(2 * now + 3, "READ");
          last_read[b] = now;
          read_pipe.push_back(burst);
        end else begin
          write_commands++;
          claim_bus(2 * now, "WRITE");
          last_write[b] = now;
          write_pipe.push_back(burst);
        end
      end
      CMD_PRE: begin
        pre_commands++;
        if (phy_addr[10]) begin
          for (int k = 0; k < BANKS; k++) begin
            check_precharge(k);
            last_pre[k] = now;
            bank_open[k] = 1'b0;
          end
        end else begin
          check_precharge(b);
          last_pre[b] = now;
          bank_open[b] = 1'b0;
        end
      end
      CMD_REF: begin
        ref_commands++;
        check_all_idle("REF");
        if (mode_set && init_step == INIT_NONE) begin
          periodic_refreshes++;
          if (periodic_refreshes > refresh_ticks + 1) begin
            violation($sformatf("%0d refreshes after %0d tREFI periods since the reset", periodic_refreshes,
                                refresh_ticks));
          end
        end
        last_ref = now;
        refresh_late_flagged = 1'b0;
      end
      CMD_MRS: begin
        check_all_idle("MRS");
        if (phy_ba != 2'b00 || phy_addr != MODE_VALUE) begin
          violation($sformatf("MRS with BA %0d value %h, expected BA 0 value %h", phy_ba, phy_addr,
                              MODE_VALUE));
        end
        mode_set = 1'b1;
        last_mrs = now;
      end
      default: violation($sformatf("illegal command %b", command));
    endcase
  endfunction

  // WRITE DATA
  // WRITE at T: phy_wrdata_en in T+3..T+6, two SDRAM beats per cycle.
  function automatic void take_write_data();
    bit expected;
    int beat;
    expected = 1'b0;
    beat = 0;
    if (write_pipe.size() > 0) begin
      longint offset;
      offset = now - write_pipe[0].cycle - TPHY_WRLAT;
      if (offset >= 0 && offset < 4) begin
        expected = 1'b1;
        beat = int'(offset);
      end
    end
    if (phy_wrdata_en && !expected) violation("phy_wrdata_en without a WRITE three cycles before");
    if (expected) begin
      if (!phy_wrdata_en) begin
        if (in_reset || write_pipe[0].cycle <= last_reset_cycle) begin
          write_pipe[0].lost = 1'b1;
        end else begin
          violation($sformatf("phy_wrdata_en missing in data cycle %0d of the WRITE at cycle %0d",
                              beat, write_pipe[0].cycle));
        end
      end
      begin
        logic [LINE_WORDS-1:0][71:0] words;
        words = write_pipe[0].words;
        words[2*beat] = phy_wrdata[71:0];
        words[2*beat+1] = phy_wrdata[143:72];
        write_pipe[0].words = words;
      end
      if (CHECK_BITS_KNOWN && phy_wrdata_en) begin
        for (int half = 0; half < 2; half++) begin
          logic [71:0] word;
          word = half == 0 ? phy_wrdata[71:0] : phy_wrdata[143:72];
          if (word[71:64] != secded_check(word[63:0])) begin
            violation($sformatf("check bits %h for data %h, expected %h", word[71:64], word[63:0],
                                secded_check(word[63:0])));
          end
        end
      end
      if (beat == 3) begin
        burst_t burst;
        column_event_t event_record;
        burst = write_pipe.pop_front();
        event_record.cycle = burst.cycle;
        event_record.write = 1'b1;
        event_record.poisoned = burst.lost;
        event_record.line = burst.line;
        event_record.words = burst.words;
        event_record.flips = '0;
        // A burst that lost its data to a reset leaves a zero line, marked so that no
        // read of it is judged.
        if (burst.lost) begin
          memory[burst.line] = '0;
          poisoned[burst.line] = 1'b1;
        end else begin
          memory[burst.line] = burst.words;
          if (poisoned.exists(burst.line)) poisoned.delete(burst.line);
        end
        events.push_back(event_record);
      end
    end
  endfunction

  // READ DATA
  // READ at T: phy_rddata_valid in T+PHY_READ_DELAY and the three cycles after. This runs
  // at the end of cycle now and sets the pins for cycle now+1.
  function automatic void give_read_data();
    longint offset;
    phy_rddata_valid <= 1'b0;
    phy_rddata <= '0;
    if (read_pipe.size() == 0) return;
    offset = now + 1 - read_pipe[0].cycle - PHY_READ_DELAY;
    if (offset < 0) return;
    if (offset == 0) begin
      column_event_t event_record;
      // Read through peek, not a ?: on exists. For wide words the simulator reads the
      // array before the test, which adds the line with a random default in gate runs.
      read_pipe[0].words = peek(read_pipe[0].line);
      if (injection.exists(read_pipe[0].line)) begin
        read_pipe[0].flips = injection[read_pipe[0].line];
        injection.delete(read_pipe[0].line);
      end
      event_record.cycle = read_pipe[0].cycle;
      event_record.write = 1'b0;
      event_record.poisoned = poisoned.exists(read_pipe[0].line);
      event_record.line = read_pipe[0].line;
      event_record.words = read_pipe[0].words;
      event_record.flips = read_pipe[0].flips;
      events.push_back(event_record);
    end
    begin
      logic [71:0] first;
      logic [71:0] second;
      logic [LINE_WORDS-1:0][71:0] words;
      logic [LINE_WORDS-1:0][71:0] flips;
      words = read_pipe[0].words;
      flips = read_pipe[0].flips;
      first = words[2*offset];
      first = first ^ flips[2*offset];
      second = words[2*offset+1];
      second = second ^ flips[2*offset+1];
      phy_rddata_valid <= 1'b1;
      phy_rddata <= {second, first};
    end
    if (offset == 3) void'(read_pipe.pop_front());
  endfunction

  // RESET OBSERVATION
  always @(negedge rst_n) begin
    in_reset = 1'b1;
    reset_edges = 0;
    last_reset_cycle = now;
  end

  // EVERY CYCLE
  always @(posedge clk) begin
    logic [3:0] command;
    now = now + 1;
    command = {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n};

    if (!rst_n) begin
      in_reset = 1'b1;
      reset_edges++;
    end
    if (rst_n && in_reset && rst_n_seen) begin
      in_reset = 1'b0;
      init_step = INIT_PRECHARGE;
      reset_release_cycle = now;
      refresh_ticks = 0;
      refresh_timer = 0;
      periodic_refreshes = 0;
      refresh_count_flagged = 1'b0;
    end
    if (!rst_n) rst_n_seen = 1'b1;

    // The first edge of the power-up reset may still see the pins before reset acts.
    if (now > 2) begin
      if (phy_cke !== 1'b1) violation("phy_cke is low");
      if (phy_cs_n && command != CMD_NOP) violation($sformatf("NOP driven as %b, expected 1111", command));
      if (in_reset && reset_edges > 0 && (command != CMD_NOP || phy_wrdata_en)) begin
        violation($sformatf("command %b or write data during reset", command));
      end
    end

    if (!phy_cs_n && !in_reset) execute(command);
    take_write_data();
    give_read_data();

    // the block's request counter steps every tREFI from the release of rst_n
    if (!in_reset) begin
      refresh_timer++;
      if (refresh_timer >= trefi) begin
        refresh_timer = 0;
        refresh_ticks++;
      end
      if (!refresh_count_flagged && refresh_ticks > periodic_refreshes + 6) begin
        violation($sformatf("only %0d refreshes after %0d tREFI periods since the reset", periodic_refreshes,
                            refresh_ticks));
        refresh_count_flagged = 1'b1;
      end
    end

    if (mode_set && init_step == INIT_NONE && !refresh_late_flagged && now - last_ref > 9 * longint'(trefi)) begin
      violation($sformatf("no REF for %0d cycles (9 x tREFI = %0d)", now - last_ref, 9 * trefi));
      refresh_late_flagged = 1'b1;
    end
  end

endmodule
