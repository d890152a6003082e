module tmc_ref_model
  import tmc_tb_pkg::*;
(
  input logic         clk,
  input logic         rst_n,
  input logic [3:0]   axi_awid,
  input logic [31:0]  axi_awaddr,
  input logic [7:0]   axi_awlen,
  input logic [2:0]   axi_awsize,
  input logic [1:0]   axi_awburst,
  input logic         axi_awvalid,
  input logic         axi_awready,
  input logic [127:0] axi_wdata,
  input logic         axi_wlast,
  input logic         axi_wvalid,
  input logic         axi_wready,
  input logic [3:0]   axi_bid,
  input logic [1:0]   axi_bresp,
  input logic         axi_bvalid,
  input logic         axi_bready,
  input logic [3:0]   axi_arid,
  input logic [31:0]  axi_araddr,
  input logic [7:0]   axi_arlen,
  input logic [2:0]   axi_arsize,
  input logic [1:0]   axi_arburst,
  input logic         axi_arvalid,
  input logic         axi_arready,
  input logic [3:0]   axi_rid,
  input logic [127:0] axi_rdata,
  input logic [1:0]   axi_rresp,
  input logic         axi_rlast,
  input logic         axi_rvalid,
  input logic         axi_rready
);

  // KNOBS
  bit strict_order = 1'b1;                       // per-client column order follows acceptance
  longint response_limit = 6000;                 // cycles from acceptance to response

  bit trace = 1'b0;

  // STATE
  longint now = 0;
  int epoch = 0;
  longint reset_cycle = -1;
  longint reset_cycles [$];
  tmc_request reads [CLIENTS][$];
  tmc_request writes [CLIENTS][$];
  tmc_request unissued_writes [CLIENTS][$];
  tmc_request w_owner [$];
  logic [127:0] w_early [$];
  bit w_early_last [$];
  tmc_request write_by_serial [int];
  int line_done [logic [22:0]];                  // column of the latest write answered by B
  int last_b_column = -1;

  // Column events in command order, with their column index.
  column_event_t incoming [$];
  column_event_t read_events [$];
  int read_event_index [$];
  int column_count = 0;
  longint column_cycles [$];
  bit column_writes [$];
  int column_clients [$];
  int column_epochs [$];
  longint column_slots [$];                      // slot since the reset release, from the grid below

  // Per-client issue order and waiting intervals.
  int order_column [CLIENTS][$];
  longint order_accept [CLIENTS][$];
  tmc_request completed [CLIENTS][$];
  tmc_request accepted [CLIENTS][$];             // every request in acceptance order

  // R in progress
  tmc_request r_current = null;
  bit r_active = 1'b0;
  int r_beat = 0;
  column_event_t r_event;
  int r_event_index = 0;

  // Previous-cycle view of the response channels
  logic        last_bvalid = 1'b0;
  logic        last_bready = 1'b0;
  logic [3:0]  last_bid = '0;
  logic [1:0]  last_bresp = '0;
  logic        last_rvalid = 1'b0;
  logic        last_rready = 1'b0;
  logic [3:0]  last_rid = '0;
  logic [127:0] last_rdata = '0;
  logic [1:0]  last_rresp = '0;
  logic        last_rlast = 1'b0;

  // ECC AND STATISTICS
  int ecc_corrected = 0;
  int ecc_uncorrectable = 0;
  longint reads_done = 0;
  longint writes_done = 0;
  longint error_reads_done = 0;
  longint error_writes_done = 0;
  longint slverr_beats = 0;

  // FRAME TABLE AND BUCKETS AS CONFIGURED
  logic [3:0] slot_owner [FRAME_SLOTS];
  bit slot_reserved [FRAME_SLOTS];
  int rate [CLIENTS];
  int burst [CLIENTS];

  // Bucket settings over time, as upper bounds while a register write is in flight. A
  // row with restart set puts the level back at its reset value.
  longint bucket_cycle [$];
  int bucket_client [$];
  int bucket_rate [$];
  int bucket_burst [$];
  bit bucket_restart [$];

  initial begin
    trace = $test$plusargs("trace_axi");
    table_defaults();
  end

  function automatic void table_defaults();
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      slot_owner[s] = 4'(s % CLIENTS);
      slot_reserved[s] = 1'b0;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      rate[c] = DEFAULT_RATE;
      burst[c] = DEFAULT_BURST;
    end
  endfunction

  function automatic void set_slot(int slot, int owner, bit reserved);
    slot_owner[slot] = 4'(owner);
    slot_reserved[slot] = reserved;
  endfunction

  function automatic void set_bucket(int client, int new_rate, int new_burst);
    rate[client] = new_rate;
    burst[client] = new_burst;
    bucket_setting(client, new_rate, new_burst, 1'b0);
  endfunction

  function automatic void bucket_setting(int client, int new_rate, int new_burst, bit restart);
    bucket_cycle.push_back(now);
    bucket_client.push_back(client);
    bucket_rate.push_back(new_rate);
    bucket_burst.push_back(new_burst);
    bucket_restart.push_back(restart);
  endfunction

  // While a rate or burst write is on its way the bucket may run on either value.
  function automatic void bucket_write_pending(int client, int new_rate, int new_burst);
    bucket_setting(client, new_rate > rate[client] ? new_rate : rate[client],
                   new_burst > burst[client] ? new_burst : burst[client], 1'b0);
  endfunction

  function automatic int reserved_slots(int client);
    int count;
    count = 0;
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      if (slot_reserved[s] && int'(slot_owner[s]) == client) count++;
    end
    return count;
  endfunction

  function automatic void clear_ecc_counts();
    ecc_corrected = 0;
    ecc_uncorrectable = 0;
  endfunction

  function automatic void mismatch(string what);
    $error("[cycle %0d] scoreboard: %s", now, what);
  endfunction

  function automatic string describe(tmc_request request);
    return $sformatf("%s id %0d addr %h len %0d size %0d burst %0d accepted at cycle %0d",
                     request.write ? "write" : "read", request.id, request.addr, request.len,
                     request.size, request.burst, request.accept_cycle);
  endfunction

  // EVENTS FROM THE SDRAM MODEL
  function automatic void column_event(column_event_t record);
    incoming.push_back(record);
  endfunction

  function automatic void take_events();
    while (incoming.size() > 0) begin
      column_event_t record;
      int index;
      record = incoming.pop_front();
      index = column_count;
      column_count++;
      if (column_cycles.size() > 0 && record.cycle < column_cycles[column_cycles.size()-1]) begin
        mismatch("column events out of command order");
      end
      column_cycles.push_back(record.cycle);
      column_writes.push_back(record.write);
      column_clients.push_back(-1);
      column_epochs.push_back(epoch);
      column_slots.push_back(slot_of_column(record.cycle, record.write));
      if (record.write) begin
        take_write_event(record, index);
      end else begin
        for (int w = 0; w < LINE_WORDS; w++) begin
          int flips;
          flips = popcount72(record.flips[w]);
          if (record.cycle > reset_cycle && flips == 1 && ecc_corrected < 65535) ecc_corrected++;
          if (record.cycle > reset_cycle && flips == 2 && ecc_uncorrectable < 65535) ecc_uncorrectable++;
        end
        // A READ issued before a core reset has no request left to answer.
        if (record.cycle > reset_cycle) begin
          read_events.push_back(record);
          read_event_index.push_back(index);
        end
      end
    end
  endfunction

  function automatic void take_write_event(column_event_t record, int index);
    tmc_request request;
    int serial;
    if (record.poisoned) return;
    serial = serial_of_word(record.words[0][63:0]);
    if (!write_by_serial.exists(serial)) begin
      mismatch($sformatf("WRITE at cycle %0d to line %h carries data of no accepted write (word 0 %h)",
                         record.cycle, record.line, record.words[0]));
      return;
    end
    request = write_by_serial[serial];
    if (request.column_index >= 0) begin
      mismatch($sformatf("WRITE at cycle %0d repeats the %s", record.cycle, describe(request)));
      return;
    end
    if (request.dropped && record.cycle > reset_cycle) begin
      mismatch($sformatf("WRITE at cycle %0d issues the %s, cut by the core reset at cycle %0d",
                         record.cycle, describe(request), reset_cycle));
    end
    if (record.line != request.line) begin
      mismatch($sformatf("WRITE at cycle %0d to line %h carries the data of the %s", record.cycle,
                         record.line, describe(request)));
    end
    for (int k = 0; k < LINE_BEATS; k++) begin
      if (record.words[2*k][63:0] != request.data[k][63:0] ||
          record.words[2*k+1][63:0] != request.data[k][127:64]) begin
        mismatch($sformatf("WRITE at cycle %0d beat %0d: %h %h, written on W %h (the %s)", record.cycle,
                           k, record.words[2*k+1][63:0], record.words[2*k][63:0], request.data[k],
                           describe(request)));
      end
    end
    if (record.cycle <= request.ready_cycle) begin
      mismatch($sformatf("WRITE at cycle %0d before its line was complete at cycle %0d (the %s)",
                         record.cycle, request.ready_cycle, describe(request)));
    end
    if (!request.dropped) begin
      if (unissued_writes[request.id].size() == 0 || unissued_writes[request.id][0] != request) begin
        mismatch($sformatf("WRITE at cycle %0d overtakes an earlier write of id %0d (the %s)",
                           record.cycle, request.id, describe(request)));
      end
      foreach (unissued_writes[request.id][k]) begin
        if (unissued_writes[request.id][k] == request) begin
          unissued_writes[request.id].delete(k);
          break;
        end
      end
    end
    request.column_index = index;
    request.column_cycle = record.cycle;
    column_clients[index] = int'(request.id);
    order_column[request.id].push_back(index);
    order_accept[request.id].push_back(request.accept_cycle);
  endfunction

  // SLOT GRID
  // The frame table leaves reset in phase 0 of slot 0, which is the first cycle after the
  // two-flop synchronizer releases the core reset. A slot is four cycles, or six when a write
  // is granted in it after the READ of its phase 0, so the column commands alone give the
  // slot of each one.
  longint grid_starts [$];
  int grid_index = 0;
  longint grid_start = -1;
  longint grid_column = -1;
  bit grid_column_write = 1'b0;
  longint grid_slot = 0;
  logic last_rst_n = 1'b0;

  function automatic longint slot_of_column(longint cycle, bit write);
    longint gap;
    longint slot;
    while (grid_index < grid_starts.size() && grid_starts[grid_index] <= cycle) begin
      grid_start = grid_starts[grid_index];
      grid_index++;
      grid_column = -1;
    end
    if (grid_column < 0) begin
      gap = cycle - grid_start;
      slot = gap / SLOT_CYCLES;
      if (grid_start < 0 || gap % SLOT_CYCLES != 0) begin
        mismatch($sformatf("%s at cycle %0d is not in phase 0 of a slot counted from the reset release (slot 0 at cycle %0d)",
                           write ? "WRITE" : "READ", cycle, grid_start));
      end
    end else begin
      gap = cycle - grid_column;
      if (!grid_column_write && write && gap == 6) slot = grid_slot + 1;
      else slot = grid_slot + (gap + SLOT_CYCLES - 1) / SLOT_CYCLES;
    end
    grid_column = cycle;
    grid_column_write = write;
    grid_slot = slot;
    return slot;
  endfunction

  // Cycle of phase 0 of a slot, from the columns of the same grid around it.
  function automatic longint cycle_of_slot(int columns [$], longint wanted);
    int j;
    j = 0;
    for (int k = 0; k < columns.size(); k++) begin
      if (column_slots[columns[k]] <= wanted) j = k;
    end
    return column_cycles[columns[j]] + SLOT_CYCLES * (wanted - column_slots[columns[j]]);
  endfunction

  // RESET
  // Everything outstanding is lost, the SDRAM content is not.
  function automatic void core_reset();
    epoch++;
    reset_cycle = now;
    reset_cycles.push_back(now);
    for (int c = 0; c < CLIENTS; c++) begin
      foreach (reads[c][k]) reads[c][k].dropped = 1'b1;
      foreach (writes[c][k]) writes[c][k].dropped = 1'b1;
      reads[c].delete();
      writes[c].delete();
      unissued_writes[c].delete();
    end
    foreach (w_owner[k]) w_owner[k].dropped = 1'b1;
    w_owner.delete();
    w_early.delete();
    w_early_last.delete();
    read_events.delete();
    read_event_index.delete();
    r_active = 1'b0;
    r_beat = 0;
    last_bvalid = 1'b0;
    last_rvalid = 1'b0;
    last_b_column = column_count - 1;
    ecc_corrected = 0;
    ecc_uncorrectable = 0;
    table_defaults();
    for (int c = 0; c < CLIENTS; c++) bucket_setting(c, DEFAULT_RATE, DEFAULT_BURST, 1'b1);
  endfunction

  always @(negedge rst_n) core_reset();

  // EXPECTED READ DATA
  function automatic void expected_beat(column_event_t record, int beat, output logic [127:0] data,
                                        output logic [1:0] resp, output bit known);
    resp = RESP_OKAY;
    known = 1'b1;
    data = '0;
    for (int half = 0; half < 2; half++) begin
      logic [71:0] word;
      logic [71:0] flip;
      int flips;
      word = record.words[2*beat+half];
      flip = record.flips[2*beat+half];
      flips = popcount72(flip);
      if (flips <= 1) begin
        data[64*half +: 64] = word[63:0];
      end else if (flips == 2) begin
        data[64*half +: 64] = word[63:0] ^ flip[63:0];
        resp = RESP_SLVERR;
      end else begin
        known = 1'b0;
      end
    end
  endfunction

  // WRITE CHANNELS
  function automatic void take_aw();
    tmc_request request;
    request = new();
    request.write = 1'b1;
    request.epoch = epoch;
    request.id = axi_awid;
    request.addr = axi_awaddr;
    request.len = axi_awlen;
    request.size = axi_awsize;
    request.burst = axi_awburst;
    request.line = line_of(axi_awaddr);
    request.malformed = is_malformed(axi_awaddr, axi_awlen, axi_awsize, axi_awburst);
    request.accept_cycle = now;
    request.ready_cycle = now;
    writes[request.id].push_back(request);
    accepted[request.id].push_back(request);
    if (!request.malformed) unissued_writes[request.id].push_back(request);
    w_owner.push_back(request);
  endfunction

  function automatic void take_w(logic [127:0] data, bit last);
    tmc_request request;
    request = w_owner[0];
    if (request.beats < LINE_BEATS) request.data[request.beats] = data;
    request.beats++;
    if (last != (request.beats == int'(request.len) + 1)) begin
      mismatch($sformatf("WLAST %0d on W beat %0d of the %s", last, request.beats, describe(request)));
    end
    if (request.beats == int'(request.len) + 1) begin
      void'(w_owner.pop_front());
      request.ready_cycle = now;
      if (!request.malformed) begin
        request.serial = serial_of_word(request.data[0][63:0]);
        if (request.serial == 0 || write_by_serial.exists(request.serial)) begin
          mismatch($sformatf("bench error: write serial %0d reused", request.serial));
        end
        write_by_serial[request.serial] = request;
      end
    end
  endfunction

  function automatic void watch_b();
    tmc_request request;
    if (last_bvalid && !last_bready && !axi_bvalid) mismatch("BVALID dropped before BREADY");
    if (!axi_bvalid) return;
    if (last_bvalid && !last_bready && (axi_bid != last_bid || axi_bresp != last_bresp)) begin
      mismatch("B changed while BVALID waited for BREADY");
    end
    if (writes[axi_bid].size() == 0) begin
      mismatch($sformatf("B for id %0d with no write outstanding", axi_bid));
      return;
    end
    request = writes[axi_bid][0];
    if (request.malformed) begin
      if (axi_bresp != RESP_SLVERR) mismatch($sformatf("BRESP %0d for the malformed %s", axi_bresp, describe(request)));
    end else begin
      if (axi_bresp != RESP_OKAY) mismatch($sformatf("BRESP %0d for the %s", axi_bresp, describe(request)));
      if (request.column_index < 0) begin
        mismatch($sformatf("B before the WRITE of the %s", describe(request)));
      end else if (now <= request.column_cycle + TPHY_WRLAT + 3) begin
        mismatch($sformatf("B at cycle %0d before the last data beat (cycle %0d) of the %s", now,
                           request.column_cycle + TPHY_WRLAT + 3, describe(request)));
      end
    end
    if (axi_bready) begin
      void'(writes[axi_bid].pop_front());
      request.response_cycle = now;
      if (request.malformed) begin
        error_writes_done++;
      end else begin
        writes_done++;
        if (request.column_index <= last_b_column) begin
          mismatch($sformatf("B of the %s (column %0d) after the B of a later WRITE (column %0d)", describe(request),
                             request.column_index, last_b_column));
        end
        last_b_column = request.column_index;
        if (!line_done.exists(request.line) || line_done[request.line] < request.column_index) begin
          line_done[request.line] = request.column_index;
        end
        completed[request.id].push_back(request);
      end
    end
  endfunction

  // READ CHANNELS
  function automatic void take_ar();
    tmc_request request;
    request = new();
    request.epoch = epoch;
    request.id = axi_arid;
    request.addr = axi_araddr;
    request.len = axi_arlen;
    request.size = axi_arsize;
    request.burst = axi_arburst;
    request.line = line_of(axi_araddr);
    request.malformed = is_malformed(axi_araddr, axi_arlen, axi_arsize, axi_arburst);
    request.accept_cycle = now;
    request.ready_cycle = now;
    request.min_column = line_done.exists(request.line) ? line_done[request.line] : -1;
    reads[request.id].push_back(request);
    accepted[request.id].push_back(request);
  endfunction

  function automatic void watch_r();
    tmc_request request;
    if (last_rvalid && !last_rready && !axi_rvalid) mismatch("RVALID dropped before RREADY");
    if (!axi_rvalid) return;
    if (last_rvalid && !last_rready && (axi_rid != last_rid || axi_rdata != last_rdata ||
        axi_rresp != last_rresp || axi_rlast != last_rlast)) begin
      mismatch("R changed while RVALID waited for RREADY");
    end
    if (!axi_rready) return;
    if (!r_active) begin
      if (reads[axi_rid].size() == 0) begin
        mismatch($sformatf("R for id %0d with no read outstanding", axi_rid));
        return;
      end
      r_current = reads[axi_rid][0];
      r_active = 1'b1;
      r_beat = 0;
      if (!r_current.malformed) begin
        if (read_events.size() == 0) begin
          mismatch($sformatf("R data for the %s before any READ on the pins", describe(r_current)));
          return;
        end
        r_event = read_events.pop_front();
        r_event_index = read_event_index.pop_front();
        take_read_column();
      end
    end
    request = r_current;
    if (axi_rid != request.id) begin
      mismatch($sformatf("R id %0d inside the line of the %s", axi_rid, describe(request)));
    end
    if (request.malformed) begin
      bit last;
      last = r_beat == int'(request.len);
      if (axi_rresp != RESP_SLVERR || axi_rdata != '0 || axi_rlast != last) begin
        mismatch($sformatf("R beat %0d resp %0d last %0d data %h for the malformed %s", r_beat,
                           axi_rresp, axi_rlast, axi_rdata, describe(request)));
      end
      slverr_beats++;
      if (last) begin
        void'(reads[request.id].pop_front());
        request.response_cycle = now;
        error_reads_done++;
        r_active = 1'b0;
      end else begin
        r_beat++;
      end
    end else begin
      logic [127:0] data;
      logic [1:0] resp;
      bit known;
      expected_beat(r_event, r_beat, data, resp, known);
      if (axi_rlast != (r_beat == LINE_BEATS - 1)) begin
        mismatch($sformatf("RLAST %0d on beat %0d of the %s", axi_rlast, r_beat, describe(request)));
      end
      if (known && !r_event.poisoned && (axi_rdata != data || axi_rresp != resp)) begin
        mismatch($sformatf("R beat %0d of the %s: data %h resp %0d, expected %h resp %0d (READ at cycle %0d)",
                           r_beat, describe(request), axi_rdata, axi_rresp, data, resp, r_event.cycle));
      end
      if (axi_rresp == RESP_SLVERR) slverr_beats++;
      if (r_beat == LINE_BEATS - 1) begin
        void'(reads[request.id].pop_front());
        request.response_cycle = now;
        reads_done++;
        completed[request.id].push_back(request);
        r_active = 1'b0;
      end else begin
        r_beat++;
      end
    end
  endfunction

  // The READ that this R answers: lines return in grant order.
  function automatic void take_read_column();
    tmc_request request;
    int serial;
    request = r_current;
    if (r_event.line != request.line) begin
      mismatch($sformatf("R for the %s answers the READ of line %h at cycle %0d (expected line %h)",
                         describe(request), r_event.line, r_event.cycle, request.line));
    end
    if (r_event.cycle <= request.accept_cycle) begin
      mismatch($sformatf("READ at cycle %0d before the %s", r_event.cycle, describe(request)));
    end
    if (r_event_index <= request.min_column) begin
      mismatch($sformatf("READ at cycle %0d (column %0d) misses the write answered by B before the %s (column %0d)",
                         r_event.cycle, r_event_index, describe(request), request.min_column));
    end
    serial = serial_of_word(r_event.words[0][63:0]);
    if (!r_event.poisoned && r_event.words[0] != '0) begin
      if (!write_by_serial.exists(serial)) begin
        mismatch($sformatf("READ at cycle %0d of line %h found data of no write", r_event.cycle, r_event.line));
      end else if (write_by_serial[serial].column_index < request.min_column) begin
        mismatch($sformatf("the %s returns an older line than the write answered before it", describe(request)));
      end
    end
    request.column_index = r_event_index;
    request.column_cycle = r_event.cycle;
    column_clients[r_event_index] = int'(request.id);
    order_column[request.id].push_back(r_event_index);
    order_accept[request.id].push_back(request.accept_cycle);
  endfunction

  // TIMEOUTS
  function automatic void check_ages();
    for (int c = 0; c < CLIENTS; c++) begin
      if (reads[c].size() > 0 && now - reads[c][0].accept_cycle > response_limit) begin
        mismatch($sformatf("no R within %0d cycles for the %s", response_limit, describe(reads[c][0])));
      end
      if (writes[c].size() > 0 && now - writes[c][0].accept_cycle > response_limit) begin
        mismatch($sformatf("no B within %0d cycles for the %s", response_limit, describe(writes[c][0])));
      end
    end
  endfunction

  // EVERY CYCLE
  always @(posedge clk) begin
    now = now + 1;
    if (rst_n && !last_rst_n) grid_starts.push_back(now + 2);
    last_rst_n = rst_n;
    take_events();
    if (trace) begin
      if (axi_awvalid && axi_awready) $display("[cycle %0d] AW id %0d addr %h len %0d", now, axi_awid, axi_awaddr, axi_awlen);
      if (axi_wvalid && axi_wready) $display("[cycle %0d] W last %0d data %h", now, axi_wlast, axi_wdata);
      if (axi_arvalid && axi_arready) $display("[cycle %0d] AR id %0d addr %h len %0d", now, axi_arid, axi_araddr, axi_arlen);
      if (axi_bvalid && axi_bready) $display("[cycle %0d] B id %0d resp %0d", now, axi_bid, axi_bresp);
      if (axi_rvalid && axi_rready) $display("[cycle %0d] R id %0d resp %0d last %0d data %h", now, axi_rid, axi_rresp, axi_rlast, axi_rdata);
    end
    if (!rst_n) begin
      if (now > 2 && (axi_bvalid || axi_rvalid)) mismatch("BVALID or RVALID during core reset");
    end else begin
      if (axi_awvalid && axi_awready) take_aw();
      if (axi_wvalid && axi_wready) begin
        w_early.push_back(axi_wdata);
        w_early_last.push_back(axi_wlast);
      end
      while (w_early.size() > 0 && w_owner.size() > 0) take_w(w_early.pop_front(), w_early_last.pop_front());
      if (axi_arvalid && axi_arready) take_ar();
      watch_b();
      watch_r();
      if (now % 64 == 0) check_ages();
    end
    last_bvalid = axi_bvalid;
    last_bready = axi_bready;
    last_bid = axi_bid;
    last_bresp = axi_bresp;
    last_rvalid = axi_rvalid;
    last_rready = axi_rready;
    last_rid = axi_rid;
    last_rdata = axi_rdata;
    last_rresp = axi_rresp;
    last_rlast = axi_rlast;
  end

  // QUERIES FOR THE RUNS
  function automatic int outstanding(int client);
    return reads[client].size() + writes[client].size();
  endfunction

  function automatic int outstanding_all();
    int count;
    count = w_owner.size();
    for (int c = 0; c < CLIENTS; c++) count += outstanding(c);
    return count;
  endfunction

  // An ACT must open the row of a request that is still waiting for its column or response.
  function automatic bit row_needed(logic [1:0] bank, logic [13:0] row);
    for (int c = 0; c < CLIENTS; c++) begin
      foreach (reads[c][k]) begin
        if (!reads[c][k].malformed && bank_of_line(reads[c][k].line) == bank && row_of_line(reads[c][k].line) == row) return 1'b1;
      end
      foreach (writes[c][k]) begin
        if (!writes[c][k].malformed && bank_of_line(writes[c][k].line) == bank && row_of_line(writes[c][k].line) == row) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Column cycle of the latest answered request of a client to a line, or -1.
  function automatic longint column_of(int client, bit write, logic [22:0] line);
    for (int k = completed[client].size() - 1; k >= 0; k--) begin
      if (completed[client][k].write == write && completed[client][k].line == line) return completed[client][k].column_cycle;
    end
    return -1;
  endfunction

  function automatic int grants_between(int client, longint first_cycle, longint last_cycle);
    int count;
    count = 0;
    foreach (column_cycles[i]) begin
      if (column_clients[i] == client && column_cycles[i] >= first_cycle && column_cycles[i] <= last_cycle) count++;
    end
    return count;
  endfunction

  // Fewest columns of a client in any window of the given length inside first to last.
  function automatic int fewest_in_window(int client, longint first_cycle, longint last_cycle, longint length);
    longint times [$];
    int fewest;
    int tail;
    foreach (column_cycles[i]) begin
      if (column_clients[i] == client && column_cycles[i] >= first_cycle && column_cycles[i] <= last_cycle) begin
        times.push_back(column_cycles[i]);
      end
    end
    if (last_cycle - first_cycle < length) return 0;
    fewest = times.size();
    tail = 0;
    // a window ending just before each column, and the last window
    for (int k = 0; k <= times.size(); k++) begin
      longint window_end;
      int count;
      window_end = k < times.size() ? times[k] - 1 : last_cycle;
      if (window_end - length + 1 < first_cycle) continue;
      while (tail < times.size() && times[tail] <= window_end - length) tail++;
      count = k - tail;
      if (count < fewest) fewest = count;
    end
    return fewest;
  endfunction

  // END OF RUN
  function automatic void final_check();
    if (outstanding_all() > 0 || w_early.size() > 0) begin
      for (int c = 0; c < CLIENTS; c++) begin
        if (reads[c].size() > 0) mismatch($sformatf("no response for the %s", describe(reads[c][0])));
        if (writes[c].size() > 0) mismatch($sformatf("no response for the %s", describe(writes[c][0])));
      end
      mismatch("requests left without a response");
    end
    if (read_events.size() > 0) begin
      mismatch($sformatf("READ at cycle %0d of line %h answered no request", read_events[0].cycle,
                         read_events[0].line));
    end
    for (int c = 0; c < CLIENTS; c++) begin
      if (unissued_writes[c].size() > 0) mismatch($sformatf("the %s never reached the pins", describe(unissued_writes[c][0])));
    end
    if (strict_order) check_client_order();
    check_slot_grid();
    check_buckets();
  endfunction

  // BUCKET BOUND
  // Every grant needs a line in the bucket at phase 3. The level is followed from above:
  // it refills at the rate up to the cap and pays one line per grant, with register
  // writes taken at the larger of the old and new value while they land. The grant is in
  // the cycle before its column command, or three cycles before a WRITE that follows a
  // READ by six cycles. One cycle of refill is allowed for the eligibility look-ahead.
  function automatic void check_buckets();
    for (int c = 0; c < CLIENTS; c++) begin
      longint grants [$];
      longint level;
      longint last;
      int client_rate;
      int client_cap;
      int setting;
      int failures;
      for (int i = 0; i < column_cycles.size(); i++) begin
        if (column_clients[i] != c) continue;
        if (column_writes[i] && i > 0 && !column_writes[i-1] && column_cycles[i] - column_cycles[i-1] == 6) begin
          grants.push_back(column_cycles[i] - 3);
        end else begin
          grants.push_back(column_cycles[i] - 1);
        end
      end
      grants.sort();
      level = DEFAULT_BURST * LEVEL_ONE_LINE;
      last = 0;
      client_rate = DEFAULT_RATE;
      client_cap = DEFAULT_BURST * LEVEL_ONE_LINE;
      setting = 0;
      failures = 0;
      foreach (grants[g]) begin
        while (setting < bucket_cycle.size() && bucket_cycle[setting] <= grants[g]) begin
          if (bucket_client[setting] == c) begin
            level = refill(level, client_rate, client_cap, bucket_cycle[setting] - last);
            last = bucket_cycle[setting];
            if (bucket_restart[setting]) level = DEFAULT_BURST * LEVEL_ONE_LINE;
            client_rate = bucket_rate[setting];
            client_cap = (bucket_burst[setting] == 0 ? 1 : bucket_burst[setting]) * LEVEL_ONE_LINE;
          end
          setting++;
        end
        level = refill(level, client_rate, client_cap, grants[g] - last);
        last = grants[g];
        if (level + client_rate < LEVEL_ONE_LINE && failures < 4) begin
          mismatch($sformatf("client %0d granted at cycle %0d with at most %0d of %0d in its bucket (rate %0d)", c, grants[g],
                             level, LEVEL_ONE_LINE, client_rate));
          failures++;
        end
        level = level + client_rate - LEVEL_ONE_LINE;
        if (level < 0) level = 0;
        last = grants[g] + 1;
      end
    end
  endfunction

  function automatic longint refill(longint level, int step, int cap, longint cycles);
    longint value;
    if (cycles <= 0) return level;
    value = level + longint'(step) * cycles;
    return value > cap ? cap : value;
  endfunction

  // Every column command is in phase 0 of a slot: after the previous one by a whole number
  // of slots, or by six cycles for a WRITE behind a READ. A core reset starts a new grid.
  function automatic void check_slot_grid();
    int next_reset;
    next_reset = 0;
    for (int i = 1; i < column_cycles.size(); i++) begin
      longint gap;
      bit reset_between;
      reset_between = 1'b0;
      while (next_reset < reset_cycles.size() && reset_cycles[next_reset] < column_cycles[i]) begin
        if (reset_cycles[next_reset] >= column_cycles[i-1]) reset_between = 1'b1;
        next_reset++;
      end
      if (reset_between) continue;
      gap = column_cycles[i] - column_cycles[i-1];
      if (!column_writes[i-1] && column_writes[i] && gap == 6) continue;
      if (gap >= SLOT_CYCLES && gap % SLOT_CYCLES == 0) continue;
      mismatch($sformatf("%s at cycle %0d is %0d cycles after the previous column command, off the slot grid",
                         column_writes[i] ? "WRITE" : "READ", column_cycles[i], gap));
    end
  endfunction

  // Per client and direction, columns issue in the order the requests were accepted.
  // Between a client's reads and writes the order is free.
  function automatic void check_client_order();
    for (int c = 0; c < CLIENTS; c++) begin
      int index [$];
      longint latest [2];
      int latest_epoch;
      for (int k = 0; k < order_column[c].size(); k++) index.push_back(k);
      index.sort() with (order_column[c][item]);
      latest[0] = -1;
      latest[1] = -1;
      latest_epoch = -1;
      foreach (index[k]) begin
        longint accept;
        int column;
        int direction;
        column = order_column[c][index[k]];
        accept = order_accept[c][index[k]];
        direction = int'(column_writes[column]);
        if (column_epochs[column] != latest_epoch) begin
          latest[0] = -1;
          latest[1] = -1;
          latest_epoch = column_epochs[column];
        end
        if (latest[direction] > accept) begin
          mismatch($sformatf("client %0d: %s column %0d (cycle %0d) serves a request accepted at cycle %0d, after one accepted at cycle %0d",
                             c, direction ? "write" : "read", column, column_cycles[column], accept, latest[direction]));
        end
        latest[direction] = accept;
      end
    end
  endfunction

  // RESERVATION ACCOUNTING
  // A column command sits in phase 0 of the slot after its grant, and the slot grid places
  // every grant in its frame.
  function automatic int shortfall(longint first_cycle, longint last_cycle, int wait_cycles,
                                   output int frames, output int worst_client, output int worst_grants,
                                   output int matched_pct);
    int columns [$];
    int result;
    int current_epoch;
    frames = 0;
    worst_client = -1;
    worst_grants = 0;
    matched_pct = 0;
    result = 0;
    current_epoch = epoch;
    foreach (column_cycles[i]) begin
      if (column_epochs[i] == current_epoch && column_cycles[i] >= first_cycle - 2 * FRAME_SLOTS * SLOT_CYCLES &&
          column_cycles[i] <= last_cycle + FRAME_SLOTS * SLOT_CYCLES) begin
        columns.push_back(i);
      end
    end
    if (columns.size() < 2) return 0;

    if ($test$plusargs("trace_frames")) begin
      $display("frames: slot 0 at cycle %0d, first column cycle %0d in slot %0d", grid_start, column_cycles[columns[0]],
               column_slots[columns[0]]);
    end

    // frames wholly inside the window
    begin
      longint frame_first;
      longint frame_last;
      frame_first = (column_slots[columns[0]] - 1) / FRAME_SLOTS;
      frame_last = (column_slots[columns[columns.size()-1]] - 1) / FRAME_SLOTS;
      for (longint f = frame_first; f <= frame_last; f++) begin
        longint start_slot;
        longint start_cycle;
        longint end_cycle;
        int grants [CLIENTS];
        int owned;
        start_slot = f * FRAME_SLOTS;
        start_cycle = cycle_of_slot(columns, start_slot);
        end_cycle = cycle_of_slot(columns, start_slot + FRAME_SLOTS);
        if (start_cycle < first_cycle || end_cycle > last_cycle) continue;
        for (int c = 0; c < CLIENTS; c++) grants[c] = 0;
        owned = 0;
        foreach (columns[k]) begin
          longint grant_slot;
          grant_slot = column_slots[columns[k]] - 1;
          if (grant_slot >= start_slot && grant_slot < start_slot + FRAME_SLOTS) begin
            int client;
            int s;
            client = column_clients[columns[k]];
            if (client >= 0) grants[client]++;
            s = int'(grant_slot - start_slot);
            if (client >= 0 && slot_reserved[s] && int'(slot_owner[s]) == client) owned++;
          end
        end
        frames++;
        if ($test$plusargs("trace_frames")) begin
          string text;
          text = "";
          for (int c = 0; c < CLIENTS; c++) text = {text, $sformatf(" %0d%s", grants[c], backlogged(c, start_cycle, end_cycle, wait_cycles) ? "" : "*")};
          $display("frame %0d cycles %0d..%0d, owner grants %0d, lines per client:%s", f, start_cycle, end_cycle, owned, text);
        end
        for (int c = 0; c < CLIENTS; c++) begin
          int reserved;
          reserved = reserved_slots(c);
          if (reserved == 0) continue;
          if (!backlogged(c, start_cycle, end_cycle, wait_cycles)) continue;
          if (worst_client < 0 || reserved - grants[c] > result) begin
            result = reserved - grants[c] > 0 ? reserved - grants[c] : 0;
            worst_client = c;
            worst_grants = grants[c];
          end
        end
        matched_pct += owned;
      end
      if (frames > 0) matched_pct = matched_pct * 100 / (frames * reserved_total());
    end
    return result;
  endfunction

  function automatic int reserved_total();
    int count;
    count = 0;
    for (int s = 0; s < FRAME_SLOTS; s++) count += int'(slot_reserved[s]);
    return count == 0 ? 1 : count;
  endfunction

  // OWNER GRANTS
  // Over a window in which every client is eligible whenever it waits, each column in a
  // reserved slot must belong to the owner if the owner had a request complete for
  // wait_cycles and not yet on the pins. The frame position is checked from the pins as well:
  // no other alignment of the frame table may explain more of the columns as owner grants
  // than the one counted from the reset release. Also gives the first cycle of one frame.
  function automatic void owner_grants(longint first_cycle, longint last_cycle, int wait_cycles, output int in_reserved,
                                       output int foreign, output longint frame_start);
    int columns [$];
    int best_offset;
    int best_score;
    int exact_score;
    in_reserved = 0;
    foreign = 0;
    frame_start = -1;
    foreach (column_cycles[i]) begin
      if (column_epochs[i] == epoch && column_cycles[i] >= first_cycle && column_cycles[i] <= last_cycle) columns.push_back(i);
    end
    if (columns.size() < FRAME_SLOTS) begin
      mismatch($sformatf("only %0d column commands to align with the frame table", columns.size()));
      return;
    end

    // frame position
    best_offset = 0;
    best_score = -1;
    exact_score = 0;
    for (int offset = 0; offset < FRAME_SLOTS; offset++) begin
      int score;
      score = 0;
      foreach (columns[k]) begin
        int s;
        s = int'((column_slots[columns[k]] - 1 + offset) % FRAME_SLOTS);
        if (slot_reserved[s] && int'(slot_owner[s]) == column_clients[columns[k]]) score++;
      end
      if (offset == 0) exact_score = score;
      if (score > best_score) begin
        best_score = score;
        best_offset = offset;
      end
    end
    if (best_score > exact_score) begin
      mismatch($sformatf("the grants fit the frame table best %0d slots after the model's frame position (%0d owner grants against %0d)",
                         best_offset, best_score, exact_score));
    end

    foreach (columns[k]) begin
      int s;
      int owner;
      longint grant;
      s = int'((column_slots[columns[k]] - 1) % FRAME_SLOTS);
      if (!slot_reserved[s]) continue;
      in_reserved++;
      owner = int'(slot_owner[s]);
      grant = column_cycles[columns[k]] - 1;
      if (column_clients[columns[k]] != owner && waiting_at(owner, grant, wait_cycles)) begin
        if (foreign < 4) begin
          mismatch($sformatf("slot %0d, reserved for client %0d, granted to client %0d (column at cycle %0d) while the owner waited",
                             s, owner, column_clients[columns[k]], column_cycles[columns[k]]));
        end
        foreign++;
      end
    end
    frame_start = cycle_of_slot(columns, (column_slots[columns[0]] + FRAME_SLOTS - 1) / FRAME_SLOTS * FRAME_SLOTS);
  endfunction

  function automatic bit waiting_at(int client, longint cycle, int wait_cycles);
    foreach (completed[client][k]) begin
      if (!completed[client][k].malformed && completed[client][k].ready_cycle + wait_cycles <= cycle &&
          completed[client][k].column_cycle > cycle) return 1'b1;
    end
    foreach (reads[client][k]) begin
      if (!reads[client][k].malformed && reads[client][k].ready_cycle + wait_cycles <= cycle &&
          (reads[client][k].column_index < 0 || reads[client][k].column_cycle > cycle)) return 1'b1;
    end
    return 1'b0;
  endfunction

  // A client is backlogged through a window when at every cycle of it some request of its
  // own had been complete for wait_cycles and was not yet on the pins.
  function automatic bit backlogged(int client, longint first_cycle, longint last_cycle, int wait_cycles);
    longint covered;
    longint starts [$];
    longint ends [$];
    int index [$];
    foreach (completed[client][k]) begin
      if (completed[client][k].malformed) continue;
      starts.push_back(completed[client][k].ready_cycle + wait_cycles);
      ends.push_back(completed[client][k].column_cycle);
    end
    for (int k = 0; k < reads[client].size(); k++) begin
      if (reads[client][k].malformed) continue;
      starts.push_back(reads[client][k].ready_cycle + wait_cycles);
      ends.push_back(reads[client][k].column_index >= 0 ? reads[client][k].column_cycle : longint'(1) << 60);
    end
    for (int k = 0; k < writes[client].size(); k++) begin
      if (writes[client][k].malformed) continue;
      starts.push_back(writes[client][k].ready_cycle + wait_cycles);
      ends.push_back(writes[client][k].column_index >= 0 ? writes[client][k].column_cycle : longint'(1) << 60);
    end
    for (int k = 0; k < starts.size(); k++) index.push_back(k);
    index.sort() with (starts[item]);
    covered = first_cycle;
    foreach (index[k]) begin
      if (starts[index[k]] > covered) break;
      if (ends[index[k]] > covered) covered = ends[index[k]];
    end
    return covered >= last_cycle;
  endfunction

endmodule
