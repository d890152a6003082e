-- SIZES
const
  CLIENTS: 3;                      -- clients 0 and 1 own slots, client 2 owns none
  DEPTH: 2;                        -- head entries per client
  BANKS: 2;
  ROWS: 2;
  SLOTS: 4;                        -- frame length
  POINTER_BANKS: 1;                -- banks from bank 0 that keep a target pointer

-- TIMING IN CORE CYCLES
  TRP: 2;
  TRAS: 4;
  TCOL_PRE: 5;                     -- column to PRE, tWR, the longer of tWR and tRTP
  TRFC: 6;

  LOSS_LIMIT: 4;                   -- owned slots an owner may lose in a row while it waits
  IDLE_LIMIT: 3;                   -- slots in a row without a grant while a client waits

-- RUN SETTINGS
  ALL_RESERVED: 1;                 -- 1: owners 0, 1, 0, 1; 0: owners 0, 1, 0 and slot 3 unreserved
  BUCKET_CHANGES: 1;               -- the bucket of client 2 runs dry at a grant and refills
  REFRESH_TICKS: 0;                -- refresh requests arrive
  NON_OWNER_ROW: 1;                -- row of bank 0 that client 2 uses

type
  client_t: 0..CLIENTS-1;
  client_or_none_t: 0..CLIENTS;    -- CLIENTS means none
  bank_t: 0..BANKS-1;
  row_t: 0..ROWS-1;
  slot_t: 0..SLOTS-1;
  phase_t: 0..3;

  entry_t: record
    bank: bank_t;
    row: row_t;
  end;

  head_t: record
    count: 0..DEPTH;
    entry: array [0..DEPTH-1] of entry_t;
  end;

  table_entry_t: record
    reserved: boolean;
    owner: client_t;
  end;

  bank_state_t: record
    open: boolean;
    row: row_t;
    pre_wait: 0..TCOL_PRE-1;
    act_wait: 0..TRFC-1;
  end;

  grant_t: record
    valid: boolean;
    client: client_t;
    bank: bank_t;
    row: row_t;
  end;

  window_t: array [0..2] of client_or_none_t;   -- listed owners, nearest first

  refresh_state_t: enum { REFRESH_IDLE, REFRESH_DRAIN, REFRESH_PRECHARGED, REFRESH_BUSY };

  command_kind_t: enum { CMD_NOP, CMD_ACT, CMD_PRE, CMD_PREA, CMD_READ, CMD_REF };

var
  -- TABLES
  frame: array [slot_t] of table_entry_t;
  slot: slot_t;
  phase: phase_t;
  head: array [client_t] of head_t;
  budget: array [client_t] of boolean;   -- bucket in budget at phase 3
  credit: array [client_t] of 0..SLOTS;
  round_robin: client_t;

  -- PHASE 2 REGISTERS
  eligible: array [client_t] of boolean;
  conflict: array [client_t] of boolean;

  -- BANK TRACKER
  grant: grant_t;
  bank: array [bank_t] of bank_state_t;
  target: array [bank_t] of client_or_none_t;
  target_pointer: array [bank_t] of client_t;   -- round robin of non-owner targets
  refresh_pending: 0..2;           -- 2 stands for four or more
  refresh_state: refresh_state_t;
  refresh_count: 0..TRFC-2;

  -- BOUNDED WAITS AND ENVIRONMENT
  loss: array [client_t] of 0..LOSS_LIMIT;
  idle_slots: 0..IDLE_LIMIT;
  refresh_in_slot: boolean;
  refreshed: array [client_t] of boolean;  -- the oldest entry has already waited through a refresh

function count_down(v: 0..8): 0..8;
begin
  if v > 0 then return v - 1; else return 0; end;
end;

function at_least(v: 0..8; k: 0..8): 0..8;
begin
  if v > k then return v; else return k; end;
end;

-- ADDRESSES PER CLIENT
-- Client 0 has two rows of bank 0 and row 0 of bank 1, client 1 row 1 of both banks, and
-- client 2 row 1 of bank 0, which is enough for both DR1 cases and the starvation case. The owed
-- run moves client 2 to row 0, against the row of client 1.
function allowed(c: client_t; b: bank_t; r: row_t): boolean;
begin
  switch c
  case 0: return !(b = 1 & r = 1);
  case 1: return r = 1;
  else return b = 0 & r = NON_OWNER_ROW;
  end;
end;

function owner_of(s: slot_t): client_or_none_t;
begin
  if frame[s].reserved then return frame[s].owner; else return CLIENTS; end;
end;

function owned_slots(c: client_t): 0..SLOTS;
var
  n: 0..SLOTS;
begin
  n := 0;
  for s: slot_t do
    if frame[s].reserved & frame[s].owner = c then n := n + 1; end;
  end;
  return n;
end;

-- credit left above own reserved slots after the current one
function owed(c: client_t): boolean;
var
  ahead: 0..SLOTS;
begin
  ahead := 0;
  for s: slot_t do
    if s > slot & frame[s].reserved & frame[s].owner = c then ahead := ahead + 1; end;
  end;
  return credit[c] > ahead;
end;

-- a client that can take part: a request in the head and the bucket in budget
function wants(c: client_t; b: bank_t): boolean;
begin
  return head[c].count > 0 & budget[c] & head[c].entry[0].bank = b;
end;

function oldest_row(c: client_t): row_t;
begin
  return head[c].entry[0].row;
end;

function pre_pending(b: bank_t): boolean;
begin
  return bank[b].open & target[b] != CLIENTS & oldest_row(target[b]) != bank[b].row;
end;

-- TARGET CHOICE
function listed_pick(i: bank_t; window: window_t; with_credit: boolean): client_or_none_t;
begin
  for j: 0..2 do
    if window[j] != CLIENTS then
      if wants(window[j], i) & (credit[window[j]] > 0 | !with_credit) then return window[j]; end;
    end;
  end;
  return CLIENTS;
end;

-- group 0 owed, 1 credit left, 2 any
-- Bank 1 keeps no pointer, because at this size none of its groups holds two clients, and its
-- pointer took the refresh run past five minutes. The assertion checks that no pick needs it.
function round_robin_pick(i: bank_t; group: 0..2): client_or_none_t;
var
  c: client_t;
  picked: client_or_none_t;
begin
  picked := CLIENTS;
  for k: 0..CLIENTS-1 do
    c := (target_pointer[i] + k) % CLIENTS;
    if wants(c, i) & (group = 2 | (group = 1 & credit[c] > 0) | (group = 0 & owed(c))) then
      assert picked = CLIENTS | i < POINTER_BANKS "two target candidates in a bank without a pointer";
      if picked = CLIENTS then picked := c; end;
    end;
  end;
  return picked;
end;

-- PRE BLOCKED FOR THE GRANT OR A REGISTERED ELIGIBLE BIT
function row_held(b: bank_t): boolean;
begin
  if grant.valid & grant.bank = b & grant.row = bank[b].row then
    return true;
  end;
  return exists c: client_t do
    eligible[c] & head[c].count > 0 & head[c].entry[0].bank = b & oldest_row(c) = bank[b].row
  end;
end;

-- ONE CORE CYCLE
procedure cycle(arrive: boolean; who: client_t; arrive_bank: bank_t; arrive_row: row_t;
                refill: boolean; keep_budget: boolean; refresh_request: boolean);
var
  cmd: command_kind_t;
  cmd_bank: bank_t;
  cmd_row: row_t;
  next_eligible: array [client_t] of boolean;
  next_conflict: array [client_t] of boolean;
  candidates: array [client_t] of boolean;
  winner: client_or_none_t;
  owner: client_or_none_t;
  upcoming: client_or_none_t;
  window: window_t;
  listed: array [client_t] of boolean;
  picked: client_or_none_t;
  found: boolean;
  done: boolean;
  all_ready: boolean;
  any_open: boolean;
  b: bank_t;
  c: client_t;
  s: slot_t;
begin
  cmd := CMD_NOP;
  cmd_bank := 0;
  cmd_row := 0;
  owner := owner_of(slot);
  refresh_in_slot := refresh_in_slot | refresh_state != REFRESH_IDLE;

  -- eligible and conflict bits from the phase 2 registers
  for k: client_t do
    next_eligible[k] := false;
    next_conflict[k] := false;
    if phase = 2 & head[k].count > 0 & refresh_state = REFRESH_IDLE then
      b := head[k].entry[0].bank;
      next_eligible[k] := budget[k] & bank[b].open & bank[b].row = oldest_row(k) & !pre_pending(b);
      for j: 1..2 do
        s := (slot + j) % SLOTS;
        upcoming := owner_of(s);
        if upcoming != CLIENTS then
          if upcoming != k & target[b] != k & wants(upcoming, b) & oldest_row(upcoming) != oldest_row(k) then
            next_conflict[k] := true;
          end;
        end;
      end;
    end;
  end;

  -- command: column, then refresh, then row preparation
  if phase = 0 & grant.valid then
    cmd := CMD_READ;
    cmd_bank := grant.bank;
    cmd_row := grant.row;
    assert bank[cmd_bank].open & bank[cmd_bank].row = cmd_row "column to a closed bank or another row";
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
      if any_open then cmd := CMD_PREA; end;
      refresh_state := REFRESH_PRECHARGED;
    end;
  elsif refresh_state = REFRESH_PRECHARGED then
    if forall i: bank_t do bank[i].act_wait = 0 end then
      cmd := CMD_REF;
    end;
  elsif refresh_state = REFRESH_IDLE then
    -- oldest entries first, in bank order
    done := false;
    for i: bank_t do
      if !done & target[i] != CLIENTS then
        if bank[i].open then
          if pre_pending(i) & bank[i].pre_wait = 0 & !row_held(i) then
            cmd := CMD_PRE;
            cmd_bank := i;
            done := true;
          end;
        elsif bank[i].act_wait = 0 then
          cmd := CMD_ACT;
          cmd_bank := i;
          cmd_row := oldest_row(target[i]);
          done := true;
        end;
      end;
    end;

    -- deeper entries only into an idle bank
    for i: bank_t do
      if !done & target[i] = CLIENTS & !bank[i].open & bank[i].act_wait = 0 then
        for k: 0..CLIENTS-1 do
          c := (round_robin + k) % CLIENTS;
          if !done & head[c].count = DEPTH & head[c].entry[1].bank = i then
            cmd := CMD_ACT;
            cmd_bank := i;
            cmd_row := head[c].entry[1].row;
            done := true;
          end;
        end;
      end;
    end;
  end;

  if cmd = CMD_PRE then
    assert !row_held(cmd_bank) "PRE of a row held for an eligible bit or a grant";
    assert bank[cmd_bank].pre_wait = 0 "PRE too early";
  end;
  if cmd = CMD_ACT then
    assert !bank[cmd_bank].open & bank[cmd_bank].act_wait = 0 "ACT to an open or busy bank";
  end;

  -- bank timers
  for i: bank_t do
    bank[i].pre_wait := count_down(bank[i].pre_wait);
    bank[i].act_wait := count_down(bank[i].act_wait);
  end;
  switch cmd
  case CMD_ACT:
    bank[cmd_bank].open := true;
    bank[cmd_bank].row := cmd_row;
    bank[cmd_bank].pre_wait := TRAS - 1;
  case CMD_PRE:
    bank[cmd_bank].open := false;
    undefine bank[cmd_bank].row;
    bank[cmd_bank].act_wait := TRP - 1;
  case CMD_PREA:
    for i: bank_t do
      if bank[i].open then
        bank[i].open := false;
        undefine bank[i].row;
        bank[i].act_wait := TRP - 1;
      end;
    end;
  case CMD_REF:
    for i: bank_t do
      bank[i].act_wait := TRFC - 1;
    end;
    refresh_state := REFRESH_BUSY;
    refresh_count := TRFC - 2;
  case CMD_READ:
    bank[cmd_bank].pre_wait := at_least(bank[cmd_bank].pre_wait, TCOL_PRE - 1);
    grant.valid := false;
    undefine grant.client;
    undefine grant.bank;
    undefine grant.row;
  else
  end;

  if refresh_state = REFRESH_BUSY & cmd != CMD_REF then
    if refresh_count = 0 then
      refresh_state := REFRESH_IDLE;
      refresh_pending := refresh_pending - 1;
      undefine refresh_count;
    else
      refresh_count := refresh_count - 1;
    end;
  end;

  -- grant in phase 3
  if phase = 3 then
    winner := CLIENTS;
    if owner != CLIENTS then
      if eligible[owner] then winner := owner; end;
    end;
    if winner = CLIENTS then
      -- pass over a client that would close a row the next owners need
      for k: client_t do
        candidates[k] := eligible[k] & !conflict[k];
      end;
      if !exists k: client_t do candidates[k] end then
        candidates := eligible;
      end;
      found := exists k: client_t do candidates[k] & credit[k] > 0 end;
      for k: 0..CLIENTS-1 do
        c := (round_robin + k) % CLIENTS;
        if winner = CLIENTS & candidates[c] & (credit[c] > 0 | !found) then winner := c; end;
      end;
    end;

    if owner != CLIENTS then
      if eligible[owner] then
        assert winner = owner "slot not given to its eligible owner";
      end;
    end;
    if winner != CLIENTS then
      assert eligible[winner] & refresh_state = REFRESH_IDLE "grant to an ineligible client";
    end;

    -- bounded waits, frozen in slots that a refresh touches
    if winner != CLIENTS then
      loss[winner] := 0;
      idle_slots := 0;
    end;
    if !refresh_in_slot & refresh_state = REFRESH_IDLE then
      if owner != CLIENTS then
        if winner != owner & head[owner].count > 0 & budget[owner] then
          assert loss[owner] < LOSS_LIMIT "owner loses too many of its slots";
          loss[owner] := loss[owner] + 1;
        elsif winner != owner then
          loss[owner] := 0;
        end;
      end;
      if winner = CLIENTS & exists k: client_t do head[k].count > 0 & budget[k] end then
        assert idle_slots < IDLE_LIMIT "no grant while a client waits";
        idle_slots := idle_slots + 1;
      end;
    end;

    if winner != CLIENTS then
      grant.valid := true;
      grant.client := winner;
      grant.bank := head[winner].entry[0].bank;
      grant.row := oldest_row(winner);
      head[winner].entry[0] := head[winner].entry[1];
      undefine head[winner].entry[1];
      head[winner].count := head[winner].count - 1;
      budget[winner] := keep_budget | winner != CLIENTS - 1;
      if credit[winner] > 0 then credit[winner] := credit[winner] - 1; end;
      if winner != owner then round_robin := (winner + 1) % CLIENTS; end;
      refreshed[winner] := false;
      for i: bank_t do
        if target[i] = winner then target[i] := CLIENTS; end;
      end;
    end;
  end;
  eligible := next_eligible;
  conflict := next_conflict;

  -- ROW TARGETS
  -- The listed owners are the owner whose grant is still to come and the next two. A free target
  -- goes to listed owners with credit left (nearest first), then in the bank's round robin to owed
  -- clients and to other clients with credit left, then to listed owners without credit, then to
  -- the rest in the bank's round robin.
  if phase = 3 then
    window[0] := owner_of((slot + 1) % SLOTS);
    window[1] := owner_of((slot + 2) % SLOTS);
    window[2] := CLIENTS;
  else
    window[0] := owner_of(slot);
    window[1] := owner_of((slot + 1) % SLOTS);
    window[2] := owner_of((slot + 2) % SLOTS);
  end;
  for k: client_t do
    listed[k] := exists j: 0..2 do window[j] = k end;
  end;

  for i: bank_t do
    if target[i] != CLIENTS then
      if !wants(target[i], i) then target[i] := CLIENTS; end;
    end;

    -- listed owner with credit left takes the bank from a client with none
    if target[i] != CLIENTS then
      if credit[target[i]] = 0 then
        found := false;
        for j: 0..2 do
          if !found & window[j] != CLIENTS then
            if credit[window[j]] > 0 & wants(window[j], i) then
              target[i] := window[j];
              found := true;
            end;
          end;
        end;
      end;
    end;

    -- owed client takes the bank from a client that is neither listed nor owed
    if target[i] != CLIENTS then
      if !listed[target[i]] & !owed(target[i]) & exists k: client_t do owed(k) & wants(k, i) end then
        target[i] := CLIENTS;
      end;
    end;

    -- free target
    if target[i] = CLIENTS then
      target[i] := listed_pick(i, window, true);
    end;
    for group: 0..1 do
      if target[i] = CLIENTS then
        picked := round_robin_pick(i, group);
        if picked != CLIENTS then
          target[i] := picked;
          if i < POINTER_BANKS then target_pointer[i] := (picked + 1) % CLIENTS; end;
        end;
      end;
    end;
    if target[i] = CLIENTS then
      target[i] := listed_pick(i, window, false);
    end;
    if target[i] = CLIENTS then
      picked := round_robin_pick(i, 2);
      if picked != CLIENTS then
        target[i] := picked;
        if i < POINTER_BANKS then target_pointer[i] := (picked + 1) % CLIENTS; end;
      end;
    end;
  end;

  -- requests, bucket refills and refresh ticks
  if arrive then
    head[who].entry[head[who].count].bank := arrive_bank;
    head[who].entry[head[who].count].row := arrive_row;
    head[who].count := head[who].count + 1;
  end;
  if refill then
    budget[CLIENTS - 1] := true;
  end;
  for k: client_t do
    if head[k].count = 0 then
      refreshed[k] := false;
      loss[k] := 0;
    elsif refresh_state != REFRESH_IDLE then
      refreshed[k] := true;
    end;
  end;
  if refresh_request then
    refresh_pending := refresh_pending + 1;
  end;

  -- slot phases, credits and refresh start
  if phase = 3 then
    phase := 0;
    slot := (slot + 1) % SLOTS;
    refresh_in_slot := false;
    if slot = 0 then
      for k: client_t do
        credit[k] := owned_slots(k);
      end;
    end;
    if refresh_state = REFRESH_IDLE & (refresh_pending = 2 | refresh_pending = 1 & !frame[slot].reserved) then
      assert refresh_pending = 2 | !frame[slot].reserved "refresh started in a reserved slot";
      refresh_state := REFRESH_DRAIN;
    end;
  else
    phase := phase + 1;
  end;
end;

procedure reset();
begin
  slot := 0;
  phase := 0;
  for k: client_t do
    head[k].count := 0;
    undefine head[k].entry;
    budget[k] := true;
    credit[k] := owned_slots(k);
    eligible[k] := false;
    conflict[k] := false;
    loss[k] := 0;
    refreshed[k] := false;
  end;
  round_robin := 0;
  grant.valid := false;
  undefine grant.client;
  undefine grant.bank;
  undefine grant.row;
  for i: bank_t do
    bank[i].open := false;
    undefine bank[i].row;
    bank[i].pre_wait := 0;
    bank[i].act_wait := 0;
    target[i] := CLIENTS;
    target_pointer[i] := 0;
  end;
  refresh_pending := 0;
  refresh_state := REFRESH_IDLE;
  undefine refresh_count;
  idle_slots := 0;
  refresh_in_slot := false;
end;

-- FRAME TABLE
startstate "frame table"
begin
  for s: slot_t do
    frame[s].reserved := ALL_RESERVED = 1 | s != 3;
    frame[s].owner := s % 2;
  end;
  reset();
end;

-- REQUESTS, BUCKETS AND REFRESH TICKS
-- Owners stay in budget. A refresh request waits until no oldest entry has already waited through
-- a refresh, because tREFI is long against any wait.
ruleset refill: boolean; keep_budget: boolean; refresh_request: boolean do
  rule "no request"
    (refill -> phase = 0 & BUCKET_CHANGES = 1 & !budget[CLIENTS - 1])
    & (!keep_budget -> phase = 3 & BUCKET_CHANGES = 1 & eligible[CLIENTS - 1])
    & (refresh_request -> phase = 0 & REFRESH_TICKS = 1 & refresh_pending < 2
                          & forall k: client_t do !refreshed[k] end)
  ==>
  begin
    cycle(false, 0, 0, 0, refill, keep_budget, refresh_request);
  end;

  ruleset who: client_t; arrive_bank: bank_t; arrive_row: row_t do
    rule "request"
      head[who].count < DEPTH & allowed(who, arrive_bank, arrive_row) & phase = 1
      & !refill & keep_budget & !refresh_request
    ==>
    begin
      cycle(true, who, arrive_bank, arrive_row, refill, keep_budget, refresh_request);
    end;
  end;
end;
