// Bank tracker that prepares rows, runs refresh and initialisation and drives the SDRAM command pins.
module tmc_bank_tracker (
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   cfg_trcd,
  input  logic [3:0]   cfg_trp,
  input  logic [3:0]   cfg_tras,
  input  logic [4:0]   cfg_trc,
  input  logic [3:0]   cfg_twr,
  input  logic [5:0]   cfg_trfc,
  input  logic [3:0]   cfg_tmrd,
  input  logic [15:0]  cfg_trefi,

  input  logic         phase0,
  input  logic         phase1,
  input  logic         phase2,
  input  logic         phase3,
  input  logic         ext1,
  input  logic         ext2,
  input  logic         reserved_cur,
  input  logic [15:0]  owner_cur_mask,
  input  logic [15:0]  owner_next1_mask,
  input  logic [15:0]  owed_mask,
  input  logic [15:0]  credit_mask,

  input  logic [47:0]  head_count,
  input  logic [511:0] head_oldest,
  input  logic [511:0] head_second,
  input  logic [15:0]  budget_two,
  input  logic [15:0]  pop,

  input  logic         gnt_valid,
  input  logic         gnt_write,
  input  logic [1:0]   gnt_bank,
  input  logic [6:0]   gnt_col,
  input  logic         gnt_ext,
  input  logic [1:0]   gr_bank,
  input  logic [6:0]   gr_col,

  output logic         phy_cs_n,
  output logic         phy_ras_n,
  output logic         phy_cas_n,
  output logic         phy_we_n,
  output logic         phy_cke,
  output logic [1:0]   phy_ba,
  output logic [13:0]  phy_addr,

  output logic         init_done,
  output logic [15:0]  row_ready      // oldest entry can take a column three cycles on
);

  localparam logic [3:0] CMD_NOP   = 4'b1111;
  localparam logic [3:0] CMD_ACT   = 4'b0011;
  localparam logic [3:0] CMD_READ  = 4'b0101;
  localparam logic [3:0] CMD_WRITE = 4'b0100;
  localparam logic [3:0] CMD_PRE   = 4'b0010;
  localparam logic [3:0] CMD_REF   = 4'b0001;
  localparam logic [3:0] CMD_MRS   = 4'b0000;

  localparam logic [13:0] MODE_VALUE = 14'h0033;   // BL8, sequential, CL3
  localparam logic [13:0] ALL_BANKS  = 14'h0400;   // A10 on PRECHARGE

  function automatic logic [15:0] first_one(input logic [15:0] bits);
    logic [15:0] below;
    for (int i = 0; i < 16; i++) begin
      below[i] = |(bits & ((16'd1 << i) - 16'd1));
    end
    return bits & ~below;
  endfunction

  function automatic logic [15:0] rotate_pick(input logic [15:0] bits, input logic [15:0] rotate);
    return (|(bits & rotate)) ? first_one(bits & rotate) : first_one(bits);
  endfunction

  function automatic logic [15:0] rotate_after(input logic [15:0] onehot);
    logic [15:0] after;
    for (int i = 0; i < 16; i++) begin
      after[i] = |(onehot & ((16'd1 << i) - 16'd1));
    end
    return after;
  endfunction

  function automatic logic [5:0] count_down(input logic [5:0] value);
    return (value == 6'd0) ? 6'd0 : value - 6'd1;
  endfunction

  function automatic logic [5:0] larger(input logic [5:0] a, input logic [5:0] b);
    return (a > b) ? a : b;
  endfunction

  // HEAD FIELDS
  logic [15:0] old_valid;
  logic [15:0] old_error;
  logic [1:0]  old_bank [16];
  logic [13:0] old_row  [16];
  logic [15:0] sec_valid;
  logic [15:0] sec_error;
  logic [1:0]  sec_bank [16];
  logic [13:0] sec_row  [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      old_valid[c] = head_count[3*c +: 3] != 3'd0;
      old_error[c] = head_oldest[32*c + 30];
      old_bank[c]  = head_oldest[32*c + 22 +: 2];
      old_row[c]   = head_oldest[32*c + 8 +: 14];
      sec_valid[c] = head_count[3*c +: 3] > 3'd1;
      sec_error[c] = head_second[32*c + 30];
      sec_bank[c]  = head_second[32*c + 22 +: 2];
      sec_row[c]   = head_second[32*c + 8 +: 14];
    end
  end

  // BANK STATE
  // Timers hold the cycles left until the command may be on the pins, so a
  // command decided now is legal when its timer is at most one.
  logic [3:0]  bank_open;
  logic [13:0] open_row [4];
  logic [5:0]  wait_rcd [4];     // ACT to column
  logic [5:0]  wait_pre [4];     // ACT, READ or WRITE to PRECHARGE
  logic [5:0]  wait_act [4];     // PRECHARGE, ACT, REF or MRS to ACT

  // PER-CLIENT ROW STATUS
  logic [15:0] same_row;
  logic [15:0] miss_now;
  logic [15:0] miss;             // registered, one cycle old
  logic [15:0] budget;           // registered, for row preparation only
  logic [3:0]  close_pending;    // registered precharge intent per bank
  logic [3:0]  close_lock;       // close_pending as it was in phase 1
  logic [3:0]  act_now;
  logic [3:0]  pre_now;
  logic        run;
  logic        rcd_short;

  assign rcd_short = cfg_trcd <= 4'd2;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      same_row[c] = open_row[old_bank[c]] == old_row[c];
      miss_now[c] = old_valid[c] & ~old_error[c] & bank_open[old_bank[c]] & ~same_row[c];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      miss   <= '0;
      budget <= '0;
    end else begin
      miss   <= miss_now;
      budget <= budget_two;
    end
  end

  // TARGETS
  // One target client per bank, chosen from the oldest entries in this order:
  // listed owners (current slot, then next) with credit left, owed clients,
  // other clients with credit left, listed owners without credit, the rest,
  // then second entries into closed banks. A target is held until it is
  // granted or stops needing the bank, so two clients cannot take turns
  // closing each other's row. Two cases take the bank earlier: a listed owner
  // with credit left from a holder with none, and an owed client from a
  // holder that is neither listed nor owed. Neither can alternate within a
  // frame, because a client loses its credit and its owed status only at its
  // own grant, which also releases its target. The owner of the current slot
  // also takes a closed bank from a holder without credit, with or without
  // credit of its own, as no row is lost. A holder with credit keeps the bank,
  // or an owner listed in every other slot could starve it. The ACT for
  // the old holder is held back in that cycle, so the owner's ACT follows in
  // the next and its column is legal in this slot. An owner granted in the
  // previous slot is popped in phase 0, so its second entry counts for this.
  logic [15:0] target    [4];    // one-hot client
  logic [3:0]  target_valid;
  logic [3:0]  target_deep;      // target is a second entry
  logic [3:0]  target_owner;
  logic [15:0] target_rotate [4];
  logic [13:0] target_row [4];

  logic [15:0] owner_a;
  logic [15:0] owner_b;
  logic [15:0] cand_old [4];
  logic [15:0] cand_sec [4];
  logic [15:0] target_next [4];
  logic [3:0]  target_valid_next;
  logic [3:0]  target_deep_next;
  logic [3:0]  target_owner_next;
  logic [3:0]  rotate_move;
  logic [3:0]  rotate_moved;     // pointer moves one cycle after the pick
  logic [3:0]  intent;

  assign owner_a = owner_cur_mask;
  assign owner_b = owner_next1_mask;

  logic [15:0] owed_now;
  logic [3:0]  own_a;
  logic [3:0]  own_b;
  logic [3:0]  own_credit_a;     // owner candidate with credit left
  logic [3:0]  own_credit_b;
  logic [3:0]  is_owner;
  logic [3:0]  target_credit;
  logic [3:0]  owner_takes;      // listed owner with credit displaces the target
  logic [3:0]  own_next_a;       // owner's entry behind the one popped now
  logic [3:0]  closed_takes;     // current owner takes a closed bank
  logic [3:0]  keep_old;
  logic [3:0]  keep_deep;
  logic [15:0] pick_old [4];
  logic [15:0] pick_sec [4];
  logic [15:0] owed_old [4];
  logic [15:0] credit_old [4];
  logic [15:0] group_old [4];    // first non-empty group of oldest entries
  logic [3:0]  owed_waits;       // owed candidate behind a target that is not owed

  // The owed mask is registered from the credit and lags the credit mask by a
  // cycle. Masking it keeps a client that has just used its last credit out
  // of the owed group.
  assign owed_now = owed_mask & credit_mask;

  logic [15:0] sec_bank_is [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      for (int c = 0; c < 16; c++) begin
        sec_bank_is[b][c] = sec_bank[c] == 2'(b);
        cand_old[b][c] = old_valid[c] & ~old_error[c] & budget[c] & ~pop[c] &
                         (old_bank[c] == 2'(b));
        cand_sec[b][c] = sec_valid[c] & ~sec_error[c] & budget[c] & ~pop[c] &
                         (sec_bank[c] == 2'(b));
      end

      own_a[b]         = |(cand_old[b] & owner_a);
      own_b[b]         = |(cand_old[b] & owner_b);
      own_credit_a[b]  = |(cand_old[b] & owner_a & credit_mask);
      own_credit_b[b]  = |(cand_old[b] & owner_b & credit_mask);
      is_owner[b]      = |(target[b] & (owner_a | owner_b));
      target_credit[b] = |(target[b] & credit_mask);
      owner_takes[b]   = (own_credit_a[b] | own_credit_b[b]) & ~target_credit[b];
      own_next_a[b]    = |(owner_a & pop & sec_valid & ~sec_error & budget & sec_bank_is[b]);
      closed_takes[b]  = (own_a[b] | own_next_a[b]) & ~bank_open[b] & ~target_credit[b] &
                         ~(|(target[b] & owner_a));
      owed_old[b]      = cand_old[b] & owed_now;
      credit_old[b]    = cand_old[b] & credit_mask;
      owed_waits[b]    = (|owed_old[b]) & ~(|(target[b] & owed_now)) & ~is_owner[b];
      keep_old[b]      = target_valid[b] & ~target_deep[b] & (|(target[b] & cand_old[b])) &
                         ~owner_takes[b] & ~owed_waits[b];
      keep_deep[b]     = target_valid[b] & target_deep[b] & ~bank_open[b] & ~(|cand_old[b]) &
                         (|(target[b] & cand_sec[b]));
      group_old[b]     = (|owed_old[b])   ? owed_old[b] :
                         (|credit_old[b]) ? credit_old[b] : cand_old[b];
      pick_old[b]      = rotate_pick(group_old[b], target_rotate[b]);
      pick_sec[b]      = rotate_pick(cand_sec[b], target_rotate[b]);

      target_next[b]       = target[b];
      target_valid_next[b] = 1'b1;
      target_deep_next[b]  = target_deep[b];
      target_owner_next[b] = is_owner[b];
      rotate_move[b]       = 1'b0;
      if (closed_takes[b]) begin
        target_next[b]       = owner_a;
        target_deep_next[b]  = 1'b0;
        target_owner_next[b] = 1'b1;
      end else if (keep_old[b] || keep_deep[b]) begin
        target_next[b] = target[b];
      end else if (own_credit_a[b]) begin
        target_next[b]       = owner_a;
        target_deep_next[b]  = 1'b0;
        target_owner_next[b] = 1'b1;
      end else if (own_credit_b[b]) begin
        target_next[b]       = owner_b;
        target_deep_next[b]  = 1'b0;
        target_owner_next[b] = 1'b1;
      end else if (|(owed_old[b] | credit_old[b])) begin
        target_next[b]       = pick_old[b];
        target_deep_next[b]  = 1'b0;
        target_owner_next[b] = 1'b0;
        rotate_move[b]       = 1'b1;
      end else if (own_a[b]) begin
        target_next[b]       = owner_a;
        target_deep_next[b]  = 1'b0;
        target_owner_next[b] = 1'b1;
      end else if (own_b[b]) begin
        target_next[b]       = owner_b;
        target_deep_next[b]  = 1'b0;
        target_owner_next[b] = 1'b1;
      end else if (|cand_old[b]) begin
        target_next[b]       = pick_old[b];
        target_deep_next[b]  = 1'b0;
        target_owner_next[b] = 1'b0;
        rotate_move[b]       = 1'b1;
      end else if (!bank_open[b] && |cand_sec[b]) begin
        target_next[b]       = pick_sec[b];
        target_deep_next[b]  = 1'b1;
        target_owner_next[b] = 1'b0;
        rotate_move[b]       = 1'b1;
      end else begin
        target_next[b]       = '0;
        target_valid_next[b] = 1'b0;
        target_deep_next[b]  = 1'b0;
        target_owner_next[b] = 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int b = 0; b < 4; b++) begin
        target[b]        <= '0;
        target_rotate[b] <= '1;
      end
      target_valid <= '0;
      target_deep  <= '0;
      target_owner <= '0;
      rotate_moved <= '0;
    end else begin
      for (int b = 0; b < 4; b++) begin
        target[b] <= target_next[b];
        if (rotate_moved[b]) begin
          target_rotate[b] <= rotate_after(target[b]);
        end
      end
      rotate_moved <= rotate_move;
      target_valid <= target_valid_next;
      target_deep  <= target_deep_next;
      target_owner <= target_owner_next;
    end
  end

  logic [13:0] row_of_old [4];
  logic [13:0] row_of_sec [4];

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      row_of_old[b] = '0;
      row_of_sec[b] = '0;
      for (int c = 0; c < 16; c++) begin
        row_of_old[b] = row_of_old[b] | ({14{target[b][c]}} & old_row[c]);
        row_of_sec[b] = row_of_sec[b] | ({14{target[b][c]}} & sec_row[c]);
      end
      target_row[b] = target_deep[b] ? row_of_sec[b] : row_of_old[b];
      intent[b]     = target_valid[b] & ~target_deep[b] & bank_open[b] & (|(target[b] & miss));
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      close_pending <= '0;
      close_lock    <= '0;
    end else begin
      close_pending <= intent;
      if (phase1) begin
        close_lock <= close_pending;
      end
    end
  end

  // ROW READY
  // A row opened by an ACT decided in this cycle counts for its target,
  // which is what lets a request reach its column in time after a precharge.
  logic [3:0] rcd_near;

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      rcd_near[b] = wait_rcd[b] <= 6'd3;
    end
    for (int c = 0; c < 16; c++) begin
      row_ready[c] = run & old_valid[c] & ~old_error[c] &
                     ((bank_open[old_bank[c]] & same_row[c] & rcd_near[old_bank[c]] &
                       ~close_pending[old_bank[c]]) |
                      (act_now[old_bank[c]] & ~target_deep[old_bank[c]] &
                       target[old_bank[c]][c] & rcd_short));
    end
  end

  // REFRESH AND INITIALISATION SEQUENCER
  typedef enum logic [3:0] {
    S_RESET_WAIT,
    S_INIT_PRE,
    S_INIT_REF,
    S_INIT_MRS,
    S_INIT_END,
    S_RUN,
    S_REF_PRE,
    S_REF_REF,
    S_REF_END
  } seq_state_t;

  seq_state_t  state;
  logic [5:0]  seq_wait;
  logic [3:0]  init_refs;
  logic [3:0]  pending;          // refresh requests, at most 8
  logic [15:0] interval;
  logic        refresh_due;
  logic        refresh_start;
  logic        column_on_pins;
  logic        banks_closable;
  logic        banks_act_ready;
  logic [3:0]  seq_cmd;
  logic [13:0] seq_addr;
  logic        seq_issue;

  assign column_on_pins = ~phy_cs_n & phy_ras_n & ~phy_cas_n;
  assign run            = state == S_RUN;
  // A tREFI written below the cycles already counted ends the interval at once,
  // so that lowering tREFI never lets the counter run on to its wrap.
  assign refresh_due    = interval >= cfg_trefi - 16'd1;
  assign refresh_start  = run & phase0 & (pending != 4'd0) &
                          (~reserved_cur | (pending >= 4'd4));

  always_comb begin
    banks_closable  = ~column_on_pins;
    banks_act_ready = 1'b1;
    for (int b = 0; b < 4; b++) begin
      banks_closable  = banks_closable & (~bank_open[b] | (wait_pre[b] <= 6'd1));
      banks_act_ready = banks_act_ready & (wait_act[b] <= 6'd1);
    end
  end

  always_comb begin
    seq_cmd   = CMD_NOP;
    seq_addr  = '0;
    seq_issue = 1'b0;
    case (state)
      S_INIT_PRE: begin
        seq_cmd   = CMD_PRE;
        seq_addr  = ALL_BANKS;
        seq_issue = 1'b1;
      end
      S_INIT_REF: begin
        if (seq_wait == 6'd0 && banks_act_ready) begin
          seq_cmd   = CMD_REF;
          seq_issue = 1'b1;
        end
      end
      S_INIT_MRS: begin
        if (seq_wait == 6'd0) begin
          seq_cmd   = CMD_MRS;
          seq_addr  = MODE_VALUE;
          seq_issue = 1'b1;
        end
      end
      S_REF_PRE: begin
        if (banks_closable) begin
          seq_cmd   = CMD_PRE;
          seq_addr  = ALL_BANKS;
          seq_issue = 1'b1;
        end
      end
      S_REF_REF: begin
        if (seq_wait == 6'd0 && banks_act_ready) begin
          seq_cmd   = CMD_REF;
          seq_issue = 1'b1;
        end
      end
      default: begin
      end
    endcase
  end

  // Core reset can cut a row open or a write in recovery, so the sequence waits 16 cycles
  // before PRECHARGE ALL; the interface specification (Resets) gives the timers that this meets.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state     <= S_RESET_WAIT;
      seq_wait  <= 6'd15;
      init_refs <= 4'd0;
      init_done <= 1'b0;
    end else begin
      seq_wait <= count_down(seq_wait);
      case (state)
        S_RESET_WAIT: begin
          if (seq_wait == 6'd0) begin
            state <= S_INIT_PRE;
          end
        end
        S_INIT_PRE: begin
          state     <= S_INIT_REF;
          seq_wait  <= count_down(6'(cfg_trp));
          init_refs <= 4'd8;
        end
        S_INIT_REF: begin
          if (seq_issue) begin
            seq_wait  <= count_down(cfg_trfc);
            init_refs <= init_refs - 4'd1;
            if (init_refs == 4'd1) begin
              state <= S_INIT_MRS;
            end
          end
        end
        S_INIT_MRS: begin
          if (seq_issue) begin
            state    <= S_INIT_END;
            seq_wait <= count_down(6'(cfg_tmrd));
          end
        end
        S_INIT_END: begin
          if (seq_wait == 6'd0) begin
            state     <= S_RUN;
            init_done <= 1'b1;
          end
        end
        S_RUN: begin
          if (refresh_start) begin
            state <= S_REF_PRE;
          end
        end
        S_REF_PRE: begin
          if (seq_issue) begin
            state    <= S_REF_REF;
            seq_wait <= count_down(6'(cfg_trp));
          end
        end
        S_REF_REF: begin
          if (seq_issue) begin
            state    <= S_REF_END;
            seq_wait <= count_down(cfg_trfc);
          end
        end
        S_REF_END: begin
          if (seq_wait == 6'd0) begin
            state <= S_RUN;
          end
        end
        default: begin
          state <= S_RESET_WAIT;
        end
      endcase
    end
  end

  // Refresh requests count from init done, one per tREFI cycles.
  logic refresh_add;
  logic refresh_done;

  assign refresh_add  = refresh_due & (pending != 4'd8);
  assign refresh_done = (state == S_REF_END) & (seq_wait == 6'd0);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      interval <= 16'd0;
      pending  <= 4'd0;
    end else if (init_done) begin
      interval <= refresh_due ? 16'd0 : interval + 16'd1;
      pending  <= pending + 4'(refresh_add) - 4'(refresh_done);
    end
  end

  // ROW COMMANDS
  // PRECHARGE in phase 1 or 2 needs an intent that the eligibility sample of
  // phase 1 already saw, so no registered eligible bit loses its row. None is
  // decided in phase 3 with a grant or in ext2, whose next cycle carries the
  // column, and in ext1 only for banks other than the granted one.
  logic [3:0] allow_pre;
  logic       allow_act;
  logic [3:0] want_pre;
  logic [3:0] want_act;
  logic [3:0] want;
  logic [3:0] chosen;
  logic [1:0] chosen_bank;

  assign allow_act = run & ~refresh_start &
                     (phase0 | phase1 | phase2 | (phase3 & ~gnt_valid) | ext1);

  always_comb begin
    for (int b = 0; b < 4; b++) begin
      allow_pre[b] = run & ~refresh_start &
                     (phase0 | (phase1 & close_pending[b]) | (phase2 & close_lock[b]) |
                      (phase3 & ~gnt_valid) | (ext1 & (gr_bank != 2'(b))));
      want_pre[b]  = allow_pre[b] & intent[b] & (wait_pre[b] <= 6'd1) &
                     ~(column_on_pins & (phy_ba == 2'(b)));
      want_act[b]  = allow_act & target_valid[b] & ~bank_open[b] & (wait_act[b] <= 6'd1) &
                     ~closed_takes[b];
    end
    want   = want_pre | want_act;
    chosen = '0;
    if (|(want & target_owner)) begin
      for (int b = 3; b >= 0; b--) begin
        if (want[b] && target_owner[b]) begin
          chosen = 4'd1 << b;
        end
      end
    end else begin
      for (int b = 3; b >= 0; b--) begin
        if (want[b]) begin
          chosen = 4'd1 << b;
        end
      end
    end
    act_now     = chosen & want_act;
    pre_now     = chosen & want_pre;
    chosen_bank = {chosen[3] | chosen[2], chosen[3] | chosen[1]};
  end

  // BANK STATE UPDATE
  logic       seq_pre_all;
  logic       seq_refresh;
  logic       seq_mode;
  logic [5:0] column_gap;

  assign seq_pre_all = seq_issue & (seq_cmd == CMD_PRE);
  assign seq_refresh = seq_issue & (seq_cmd == CMD_REF);
  assign seq_mode    = seq_issue & (seq_cmd == CMD_MRS);
  assign column_gap  = phy_we_n ? 6'd3 : count_down(6'(cfg_twr));   // tRTP is 4

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bank_open <= '0;
      for (int b = 0; b < 4; b++) begin
        open_row[b] <= '0;
        wait_rcd[b] <= '0;
        wait_pre[b] <= '0;
        wait_act[b] <= '0;
      end
    end else begin
      for (int b = 0; b < 4; b++) begin
        wait_rcd[b] <= count_down(wait_rcd[b]);
        wait_pre[b] <= count_down(wait_pre[b]);
        wait_act[b] <= count_down(wait_act[b]);
        if (column_on_pins && phy_ba == 2'(b)) begin
          wait_pre[b] <= larger(count_down(wait_pre[b]), column_gap);
        end
        if (act_now[b]) begin
          bank_open[b] <= 1'b1;
          open_row[b]  <= target_row[b];
          wait_rcd[b]  <= 6'(cfg_trcd);
          wait_pre[b]  <= 6'(cfg_tras);
          wait_act[b]  <= larger(count_down(wait_act[b]), 6'(cfg_trc));
        end
        if (pre_now[b] || seq_pre_all) begin
          bank_open[b] <= 1'b0;
          wait_act[b]  <= larger(count_down(wait_act[b]), 6'(cfg_trp));
        end
        if (seq_refresh) begin
          wait_act[b] <= larger(count_down(wait_act[b]), cfg_trfc);
        end
        if (seq_mode) begin
          wait_act[b] <= larger(count_down(wait_act[b]), 6'(cfg_tmrd));
        end
      end
    end
  end

  // COMMAND PINS
  // Set to NOP asynchronously, so the PHY sees NOP from the first edge of reset.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= CMD_NOP;
      phy_cke  <= 1'b1;
      phy_ba   <= 2'd0;
      phy_addr <= 14'd0;
    end else begin
      phy_cke <= 1'b1;
      if (gnt_valid) begin
        {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= gnt_ext ? CMD_NOP :
                                                       gnt_write ? CMD_WRITE : CMD_READ;
        phy_ba   <= gnt_bank;
        phy_addr <= {4'd0, gnt_col, 3'd0};
      end else if (ext2) begin
        {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= CMD_WRITE;
        phy_ba   <= gr_bank;
        phy_addr <= {4'd0, gr_col, 3'd0};
      end else if (seq_issue) begin
        {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= seq_cmd;
        phy_ba   <= 2'd0;
        phy_addr <= seq_addr;
      end else if (|chosen) begin
        {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= (|act_now) ? CMD_ACT : CMD_PRE;
        phy_ba   <= chosen_bank;
        phy_addr <= (|act_now) ? target_row[chosen_bank] : 14'd0;
      end else begin
        {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n} <= CMD_NOP;
      end
    end
  end

  // CHECKS
  // Enabled a cycle after reset and only while reset is released. A simulation
  // that starts from random values meets its first clock edge with reset low,
  // when checks_on still holds its start-up value.
  logic checks_on;

  // A delayed write waits in the grant register, and its bank must stay open.
  logic       write_waiting;
  logic [1:0] write_bank;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_waiting <= 1'b0;
      write_bank    <= 2'd0;
    end else begin
      if (gnt_valid && gnt_ext) begin
        write_waiting <= 1'b1;
        write_bank    <= gnt_bank;
      end else if (ext2) begin
        write_waiting <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(gnt_valid && (seq_issue || |chosen)));
      assert (!(ext2 && (seq_issue || |chosen)));
      assert (!(|(act_now & bank_open)));
      assert (!(write_waiting && (seq_pre_all || pre_now[write_bank])));
      if (column_on_pins) begin
        assert (bank_open[phy_ba] && wait_rcd[phy_ba] == 6'd0);
      end
    end
  end

endmodule
