-- SIZES
const
  CLIENTS: 2;
  DEPTH: 2;                        -- head entries per client
  BANKS: 2;
  ROWS: 2;
  LINES: 3;                        -- line 0 bank 0 row 0, line 1 bank 0 row 1, line 2 bank 1 row 0

-- TIMING IN CORE CYCLES
  TRCD: 2;
  TRP: 2;
  TRAS: 4;
  TRC: 5;
  TWR: 5;
  TRTP: 4;
  TRFC: 6;

  WAIT_LIMIT: 8;                   -- slots an oldest entry may wait for its grant, one refresh included

type
  client_t: 0..CLIENTS-1;
  client_or_none_t: 0..CLIENTS;    -- CLIENTS means none
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  line_t: 0..LINES-1;
  phase_t: 0..5;                   -- 4 and 5 are the write-after-read extension cycles
  dq_t: 0..11;                     -- SDRAM clocks until the data bus is free

  entry_t: record
    write: boolean;
    line: line_t;
    ahead: 0..DEPTH;               -- requests of this client still ahead of it
  end;

  head_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of entry_t;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    pre_wait: 0..TWR-1;
    act_wait: 0..TRFC-1;
    col_wait: 0..TRCD-1;
  end;

  grant_t: record
    valid: boolean;
    client: client_t;
    write: boolean;
    line: line_t;
    ahead: 0..DEPTH;
  end;

  refresh_state_t: enum { REFRESH_IDLE, REFRESH_DRAIN, REFRESH_PRECHARGED, REFRESH_BUSY };

  command_kind_t: enum { CMD_NOP, CMD_ACT, CMD_PRE, CMD_PREA, CMD_READ, CMD_WRITE, CMD_REF };

  command_t: record
    kind: command_kind_t;
    bank: bank_t;
    row: row_t;
    client: client_t;
    line: line_t;
    ahead: 0..DEPTH;
  end;

  sdram_bank_t: record
    open: boolean;
    row: row_t;
    ras: 0..TRAS-1;
    rc: 0..TRC-1;
    rp: 0..TRP-1;
    rcd: 0..TRCD-1;
    wr: 0..TWR-1;
    rtp: 0..TRTP-1;
  end;

var
  -- CONTROLLER
  phase: phase_t;
  head: array [client_t] of head_t;
  eligible: array [client_t] of boolean;
  round_robin: client_t;
  grant: grant_t;
  last_column_read: boolean;       -- the column of this slot was a READ
  bank: array [bank_t] of bank_state_t;
  target: array [bank_t] of client_or_none_t;
  refresh_pending: boolean;
  refresh_state: refresh_state_t;
  refresh_count: 0..TRFC-2;

  -- ENVIRONMENT
  refreshed: array [client_t] of boolean;  -- the oldest entry has already waited through a refresh
  wait: array [client_t] of 0..WAIT_LIMIT;

  -- SDRAM AND BUS CHECKER
  sdram: array [bank_t] of sdram_bank_t;
  sdram_rfc: 0..TRFC-1;
  dq_free: dq_t;
  fresh: array [line_t] of boolean;  -- the SDRAM holds the last granted write of the line

-- ADDRESS MAP
function line_bank(l: line_t): bank_t;
begin
  if l = 2 then return 1; else return 0; end;
end;

function line_row(l: line_t): row_t;
begin
  if l = 1 then return 1; else return 0; end;
end;

function line_at(b: bank_t; r: row_t): 0..LINES;
begin
  if b = 0 then return r; elsif r = 0 then return 2; else return LINES; end;
end;

function count_down(v: 0..11): 0..11;
begin
  if v > 0 then return v - 1; else return 0; end;
end;

function at_least(v: 0..11; k: 0..11): 0..11;
begin
  if v > k then return v; else return k; end;
end;

function oldest_needs(c: client_t; b: bank_t): boolean;
begin
  return head[c].count > 0 & line_bank(head[c].entry[0].line) = b;
end;

function oldest_row(c: client_t): row_t;
begin
  return line_row(head[c].entry[0].line);
end;

-- PRE WAITING ON A TARGET
function pre_pending(b: bank_t): boolean;
begin
  return bank[b].open & target[b] != CLIENTS & oldest_row(target[b]) != bank[b].row;
end;

-- ROW HELD BY THE GRANT OR A REGISTERED ELIGIBLE BIT
function row_held(b: bank_t): boolean;
begin
  if grant.valid & line_bank(grant.line) = b & line_row(grant.line) = bank[b].row then
    return true;
  end;
  return exists c: client_t do
    eligible[c] & oldest_needs(c, b) & oldest_row(c) = bank[b].row
  end;
end;

-- SDRAM CHECKER
procedure sdram_command(cmd: command_t);
var
  at: 0..LINES;
begin
  if cmd.kind != CMD_NOP then
    assert sdram_rfc = 0 "command inside tRFC";
  end;

  switch cmd.kind
  case CMD_ACT:
    assert !sdram[cmd.bank].open "ACT to an open bank";
    assert sdram[cmd.bank].rp = 0 "tRP violated";
    assert sdram[cmd.bank].rc = 0 "tRC violated";
  case CMD_PRE:
    assert sdram[cmd.bank].open "PRE to a closed bank";
    assert sdram[cmd.bank].ras = 0 "tRAS violated";
    assert sdram[cmd.bank].wr = 0 "tWR violated";
    assert sdram[cmd.bank].rtp = 0 "tRTP violated";
  case CMD_PREA:
    for b: bank_t do
      if sdram[b].open then
        assert sdram[b].ras = 0 "tRAS violated by PRECHARGE ALL";
        assert sdram[b].wr = 0 "tWR violated by PRECHARGE ALL";
        assert sdram[b].rtp = 0 "tRTP violated by PRECHARGE ALL";
      end;
    end;
  case CMD_REF:
    for b: bank_t do
      assert !sdram[b].open "REF with a bank open";
      assert sdram[b].rp = 0 "tRP violated by REF";
    end;
  case CMD_READ, CMD_WRITE:
    assert phase = 0 "column command outside phase 0";
    assert sdram[cmd.bank].open "column to a closed bank";
    assert sdram[cmd.bank].row = cmd.row "column to the wrong row";
    assert sdram[cmd.bank].rcd = 0 "tRCD violated";
    assert cmd.ahead = 0 "column out of client order";
    if cmd.kind = CMD_READ then
      assert dq_free <= 3 "READ burst overlaps on DQ";
      assert line_at(cmd.bank, sdram[cmd.bank].row) = cmd.line & fresh[cmd.line]
        "READ does not return the last write";
    else
      assert dq_free = 0 "WRITE burst overlaps on DQ";
    end;
  else
  end;

  -- timers
  for b: bank_t do
    sdram[b].ras := count_down(sdram[b].ras);
    sdram[b].rc := count_down(sdram[b].rc);
    sdram[b].rp := count_down(sdram[b].rp);
    sdram[b].rcd := count_down(sdram[b].rcd);
    sdram[b].wr := count_down(sdram[b].wr);
    sdram[b].rtp := count_down(sdram[b].rtp);
  end;
  sdram_rfc := count_down(sdram_rfc);
  dq_free := count_down(count_down(dq_free));

  -- effects
  switch cmd.kind
  case CMD_ACT:
    sdram[cmd.bank].open := true;
    sdram[cmd.bank].row := cmd.row;
    sdram[cmd.bank].ras := TRAS - 1;
    sdram[cmd.bank].rc := TRC - 1;
    sdram[cmd.bank].rcd := TRCD - 1;
  case CMD_PRE:
    sdram[cmd.bank].open := false;
    sdram[cmd.bank].row := 0;
    sdram[cmd.bank].rp := TRP - 1;
  case CMD_PREA:
    for b: bank_t do
      if sdram[b].open then
        sdram[b].open := false;
        sdram[b].row := 0;
        sdram[b].rp := TRP - 1;
      end;
    end;
  case CMD_REF:
    sdram_rfc := TRFC - 1;
  case CMD_READ:
    sdram[cmd.bank].rtp := at_least(sdram[cmd.bank].rtp, TRTP - 1);
    dq_free := 11 - 2;
  case CMD_WRITE:
    sdram[cmd.bank].wr := TWR - 1;
    -- the data lands in whatever row is open
    at := line_at(cmd.bank, sdram[cmd.bank].row);
    if at != LINES then
      fresh[at] := at = cmd.line;
    end;
    dq_free := 8 - 2;
  else
  end;
end;

-- ONE CORE CYCLE
procedure cycle(arrive: boolean; who: client_t; write: boolean; l: line_t; refresh_request: boolean);
var
  cmd: command_t;
  next_eligible: array [client_t] of boolean;
  winner: client_or_none_t;
  done: boolean;
  all_ready: boolean;
  any_open: boolean;
  end_of_slot: boolean;
  b: bank_t;
  c: client_t;
begin
  cmd.kind := CMD_NOP;
  cmd.bank := 0;
  cmd.row := 0;
  cmd.client := 0;
  cmd.line := 0;
  cmd.ahead := 0;

  -- eligibility from the registers of phase 2, so a command issued in phase 2 is not seen
  for k: client_t do
    next_eligible[k] := false;
    if phase = 2 & head[k].count > 0 & refresh_state = REFRESH_IDLE then
      b := line_bank(head[k].entry[0].line);
      next_eligible[k] := bank[b].open & bank[b].row = oldest_row(k) & bank[b].col_wait <= 2
                          & !pre_pending(b);
    end;
  end;

  -- command: column, then refresh, then row preparation
  if phase = 0 & grant.valid then
    if grant.write then cmd.kind := CMD_WRITE; else cmd.kind := CMD_READ; end;
    cmd.bank := line_bank(grant.line);
    cmd.row := line_row(grant.line);
    cmd.client := grant.client;
    cmd.line := grant.line;
    cmd.ahead := grant.ahead;
  elsif refresh_state = REFRESH_DRAIN then
    all_ready := true;
    any_open := false;
    for i: bank_t do
      if bank[i].open then
        any_open := true;
        if bank[i].pre_wait != 0 then all_ready := false; end;
      end;
    end;
    if all_ready then
      if any_open then
        cmd.kind := CMD_PREA;
      end;
      refresh_state := REFRESH_PRECHARGED;
    end;
  elsif refresh_state = REFRESH_PRECHARGED then
    if forall i: bank_t do bank[i].act_wait = 0 end then
      cmd.kind := CMD_REF;
    end;
  elsif refresh_state = REFRESH_IDLE then
    -- oldest entries first, in bank order
    done := false;
    for i: bank_t do
      if !done & target[i] != CLIENTS then
        if bank[i].open then
          if pre_pending(i) & bank[i].pre_wait = 0 & !row_held(i) then
            cmd.kind := CMD_PRE;
            cmd.bank := i;
            done := true;
          end;
        elsif bank[i].act_wait = 0 then
          cmd.kind := CMD_ACT;
          cmd.bank := i;
          cmd.row := oldest_row(target[i]);
          done := true;
        end;
      end;
    end;

    -- deeper entries only into an idle bank
    for i: bank_t do
      if !done & target[i] = CLIENTS & !bank[i].open & bank[i].act_wait = 0 then
        for k: client_t do
          if !done & head[k].count = DEPTH & line_bank(head[k].entry[1].line) = i then
            cmd.kind := CMD_ACT;
            cmd.bank := i;
            cmd.row := line_row(head[k].entry[1].line);
            done := true;
          end;
        end;
      end;
    end;
  end;

  sdram_command(cmd);

  -- controller bank timers
  for i: bank_t do
    bank[i].pre_wait := count_down(bank[i].pre_wait);
    bank[i].act_wait := count_down(bank[i].act_wait);
    bank[i].col_wait := count_down(bank[i].col_wait);
  end;
  switch cmd.kind
  case CMD_ACT:
    bank[cmd.bank].open := true;
    bank[cmd.bank].row := cmd.row;
    bank[cmd.bank].pre_wait := TRAS - 1;
    bank[cmd.bank].act_wait := TRC - 1;
    bank[cmd.bank].col_wait := TRCD - 1;
  case CMD_PRE:
    bank[cmd.bank].open := false;
    bank[cmd.bank].row := 0;
    bank[cmd.bank].act_wait := at_least(bank[cmd.bank].act_wait, TRP - 1);
  case CMD_PREA:
    for i: bank_t do
      if bank[i].open then
        bank[i].open := false;
        bank[i].row := 0;
        bank[i].act_wait := at_least(bank[i].act_wait, TRP - 1);
      end;
    end;
  case CMD_REF:
    for i: bank_t do
      bank[i].act_wait := TRFC - 1;
    end;
    refresh_state := REFRESH_BUSY;
    refresh_count := TRFC - 2;
  case CMD_READ:
    bank[cmd.bank].pre_wait := at_least(bank[cmd.bank].pre_wait, TRTP - 1);
  case CMD_WRITE:
    bank[cmd.bank].pre_wait := TWR - 1;
  else
  end;

  if cmd.kind = CMD_READ | cmd.kind = CMD_WRITE then
    last_column_read := cmd.kind = CMD_READ;
    grant.valid := false;
    grant.client := 0;
    grant.write := false;
    grant.line := 0;
    grant.ahead := 0;
    for k: 0..DEPTH-1 do
      if head[cmd.client].entry[k].ahead > 0 then
        head[cmd.client].entry[k].ahead := head[cmd.client].entry[k].ahead - 1;
      end;
    end;
  elsif phase = 0 then
    last_column_read := false;
  end;

  if refresh_state = REFRESH_BUSY & cmd.kind != CMD_REF then
    if refresh_count = 0 then
      refresh_state := REFRESH_IDLE;
      refresh_pending := false;
    else
      refresh_count := refresh_count - 1;
    end;
  end;

  -- grant in phase 3, round robin over the eligible clients
  if phase = 3 then
    winner := CLIENTS;
    for k: 0..CLIENTS-1 do
      c := (round_robin + k) % CLIENTS;
      if winner = CLIENTS & eligible[c] then winner := c; end;
    end;

    for k: client_t do
      if head[k].count > 0 & k != winner then
        assert wait[k] < WAIT_LIMIT "oldest entry waits too long";
        wait[k] := wait[k] + 1;
      else
        wait[k] := 0;
        refreshed[k] := false;
      end;
    end;

    if winner != CLIENTS then
      grant.valid := true;
      grant.client := winner;
      grant.write := head[winner].entry[0].write;
      grant.line := head[winner].entry[0].line;
      grant.ahead := head[winner].entry[0].ahead;
      if grant.write then
        fresh[grant.line] := false;
      end;
      head[winner].entry[0] := head[winner].entry[1];
      head[winner].entry[1].write := false;
      head[winner].entry[1].line := 0;
      head[winner].entry[1].ahead := 0;
      head[winner].count := head[winner].count - 1;
      for i: bank_t do
        if target[i] = winner then target[i] := CLIENTS; end;
      end;
      round_robin := (winner + 1) % CLIENTS;
    end;
  end;
  eligible := next_eligible;

  -- target per bank, held until its client is granted or moves on
  for i: bank_t do
    if target[i] != CLIENTS then
      if !oldest_needs(target[i], i) then target[i] := CLIENTS; end;
    end;
    for k: 0..CLIENTS-1 do
      c := (round_robin + k) % CLIENTS;
      if target[i] = CLIENTS & oldest_needs(c, i) then target[i] := c; end;
    end;
  end;

  -- new request into the head
  if arrive then
    head[who].entry[head[who].count].write := write;
    head[who].entry[head[who].count].line := l;
    head[who].entry[head[who].count].ahead := head[who].count;
    if grant.valid & grant.client = who then
      head[who].entry[head[who].count].ahead := head[who].count + 1;
    end;
    head[who].count := head[who].count + 1;
  end;
  if refresh_request then
    refresh_pending := true;
  end;
  for k: client_t do
    if head[k].count > 0 & (refresh_pending | refresh_state != REFRESH_IDLE) then
      refreshed[k] := true;
    end;
  end;

  -- slot phases
  end_of_slot := (phase = 3 & !(grant.valid & grant.write & last_column_read)) | phase = 5;
  if phase = 3 & !end_of_slot then
    phase := 4;
  elsif end_of_slot then
    phase := 0;
    if refresh_pending & refresh_state = REFRESH_IDLE then
      refresh_state := REFRESH_DRAIN;
    end;
  else
    phase := phase + 1;
  end;
end;

startstate "sdram initialised"
begin
  phase := 0;
  for k: client_t do
    head[k].count := 0;
    for n: 0..DEPTH-1 do
      head[k].entry[n].write := false;
      head[k].entry[n].line := 0;
      head[k].entry[n].ahead := 0;
    end;
    eligible[k] := false;
    wait[k] := 0;
    refreshed[k] := false;
  end;
  round_robin := 0;
  grant.valid := false;
  grant.client := 0;
  grant.write := false;
  grant.line := 0;
  grant.ahead := 0;
  last_column_read := false;
  for i: bank_t do
    bank[i].open := false;
    bank[i].row := 0;
    bank[i].pre_wait := 0;
    bank[i].act_wait := 0;
    bank[i].col_wait := 0;
    target[i] := CLIENTS;
    sdram[i].open := false;
    sdram[i].row := 0;
    sdram[i].ras := 0;
    sdram[i].rc := 0;
    sdram[i].rp := 0;
    sdram[i].rcd := 0;
    sdram[i].wr := 0;
    sdram[i].rtp := 0;
  end;
  for n: line_t do
    fresh[n] := true;
  end;
  refresh_pending := false;
  refresh_state := REFRESH_IDLE;
  refresh_count := 0;
  sdram_rfc := 0;
  dq_free := 0;
end;

-- REQUESTS AND REFRESH TICKS
-- tREFI is long against any wait, so no oldest entry waits through two refreshes.
-- Client 0 uses lines 0 and 1, client 1 lines 1 and 2: a shared line, a row conflict and a second bank.
ruleset refresh_request: boolean do
  rule "no request"
    refresh_request -> !refresh_pending & forall k: client_t do !refreshed[k] end
  ==>
  begin
    cycle(false, 0, false, 0, refresh_request);
  end;

  ruleset who: client_t; write: boolean; l: line_t do
    rule "request"
      head[who].count < DEPTH & (who = 0 -> l != 2) & (who = 1 -> l != 0)
      & (refresh_request -> !refresh_pending & forall k: client_t do !refreshed[k] end)
    ==>
    begin
      cycle(true, who, write, l, refresh_request);
    end;
  end;
end;

-- PROPERTIES
invariant "controller and SDRAM agree on open rows"
  forall i: bank_t do
    bank[i].open = sdram[i].open & (bank[i].open -> bank[i].row = sdram[i].row)
  end;
