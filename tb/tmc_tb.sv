module tmc_tb;
  import tmc_tb_pkg::*;

  // CLOCKS
  real period_ns = 12.5;
  logic clk = 1'b0;
  logic ring_clk = 1'b0;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // The ring clock starts off the core clock's edges and drifts against it (40 ns is
  // 3.2 core periods).
  initial begin
    #3.7;
    forever begin
      #20.0;
      ring_clk = ~ring_clk;
    end
  end

  // RESETS AND TEST PORTS
  // Both resets start high and fall 1 ns later. Outputs are judged only from the third
  // clock edge on, since a flop whose reset input never changed takes its reset at an edge.
  logic rst_n = 1'b1;
  logic ring_rst_n = 1'b1;
  logic scan_en = 1'b0;
  logic scan_mode = 1'b0;
  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  // AXI
  logic [3:0]   axi_awid = '0;
  logic [31:0]  axi_awaddr = '0;
  logic [7:0]   axi_awlen = '0;
  logic [2:0]   axi_awsize = '0;
  logic [1:0]   axi_awburst = '0;
  logic         axi_awvalid = 1'b0;
  logic         axi_awready;
  logic [127:0] axi_wdata = '0;
  logic [15:0]  axi_wstrb = '1;
  logic         axi_wlast = 1'b0;
  logic         axi_wvalid = 1'b0;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_bready = 1'b0;
  logic [3:0]   axi_arid = '0;
  logic [31:0]  axi_araddr = '0;
  logic [7:0]   axi_arlen = '0;
  logic [2:0]   axi_arsize = '0;
  logic [1:0]   axi_arburst = '0;
  logic         axi_arvalid = 1'b0;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         axi_rready = 1'b0;

  // PHY
  logic         phy_cs_n;
  logic         phy_ras_n;
  logic         phy_cas_n;
  logic         phy_we_n;
  logic         phy_cke;
  logic [1:0]   phy_ba;
  logic [13:0]  phy_addr;
  logic [143:0] phy_wrdata;
  logic         phy_wrdata_en;
  logic [143:0] phy_rddata;
  logic         phy_rddata_valid;

  // RING
  logic         ring_in_valid = 1'b0;
  logic [15:0]  ring_in_data = '0;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;

  // DESIGN UNDER TEST
  tomelloso_mc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_awid         (axi_awid),
    .axi_awaddr       (axi_awaddr),
    .axi_awlen        (axi_awlen),
    .axi_awsize       (axi_awsize),
    .axi_awburst      (axi_awburst),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_wlast        (axi_wlast),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_arid         (axi_arid),
    .axi_araddr       (axi_araddr),
    .axi_arlen        (axi_arlen),
    .axi_arsize       (axi_arsize),
    .axi_arburst      (axi_arburst),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .phy_cs_n         (phy_cs_n),
    .phy_ras_n        (phy_ras_n),
    .phy_cas_n        (phy_cas_n),
    .phy_we_n         (phy_we_n),
    .phy_cke          (phy_cke),
    .phy_ba           (phy_ba),
    .phy_addr         (phy_addr),
    .phy_wrdata       (phy_wrdata),
    .phy_wrdata_en    (phy_wrdata_en),
    .phy_rddata       (phy_rddata),
    .phy_rddata_valid (phy_rddata_valid),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (ring_in_valid),
    .ring_in_data     (ring_in_data),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (scan_en),
    .scan_mode        (scan_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // SDRAM AND PHY
  tmc_sdram_model sdram (
    .clk              (clk),
    .rst_n            (rst_n),
    .phy_cs_n         (phy_cs_n),
    .phy_ras_n        (phy_ras_n),
    .phy_cas_n        (phy_cas_n),
    .phy_we_n         (phy_we_n),
    .phy_cke          (phy_cke),
    .phy_ba           (phy_ba),
    .phy_addr         (phy_addr),
    .phy_wrdata       (phy_wrdata),
    .phy_wrdata_en    (phy_wrdata_en),
    .phy_rddata       (phy_rddata),
    .phy_rddata_valid (phy_rddata_valid)
  );

  // SCOREBOARD
  tmc_ref_model ref_model (
    .clk         (clk),
    .rst_n       (rst_n),
    .axi_awid    (axi_awid),
    .axi_awaddr  (axi_awaddr),
    .axi_awlen   (axi_awlen),
    .axi_awsize  (axi_awsize),
    .axi_awburst (axi_awburst),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_wdata   (axi_wdata),
    .axi_wlast   (axi_wlast),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_bid     (axi_bid),
    .axi_bresp   (axi_bresp),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_arid    (axi_arid),
    .axi_araddr  (axi_araddr),
    .axi_arlen   (axi_arlen),
    .axi_arsize  (axi_arsize),
    .axi_arburst (axi_arburst),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_rid     (axi_rid),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .axi_rlast   (axi_rlast),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready)
  );

  // RUN SELECTION
  string test_name = "";
  int seed = 1;
  longint cycle = 0;

  // TRAFFIC GENERATOR
  localparam int GEN_OFF = 0;
  localparam int GEN_ONE_STREAM = 1;                 // one sequential stream for all its clients
  localparam int GEN_STREAM = 2;                 // own sequential stream in own region
  localparam int GEN_RANDOM = 3;                 // any bank, row tagged with the client
  localparam int GEN_RECENT = 4;                 // reads of lines the client wrote lately
  localparam int GEN_REGION = 5;                 // random lines of own region
  localparam int GEN_FEW_ROWS = 6;            // random lines of three rows in two banks, common to all

  int read_mode [CLIENTS];
  int write_mode [CLIENTS];
  int read_pct [CLIENTS];                        // chance to offer a read when the AR channel asks
  int write_pct [CLIENTS];
  logic [22:0] region_base [CLIENTS];
  int region_lines [CLIENTS];
  int stream_read [CLIENTS];
  int stream_write [CLIENTS];
  logic [22:0] stream_line = '0;
  logic [22:0] recent_lines [CLIENTS][$];
  int read_limit [CLIENTS];
  int write_limit [CLIENTS];
  int total_limit [CLIENTS];
  bit traffic_hold = 1'b0;

  // MASTER STATE
  tmc_request directed_list [CLIENTS][$];              // directed requests, issued in order
  bit directed_waiting [CLIENTS];
  int reads_out [CLIENTS];
  int writes_out [CLIENTS];
  int ar_pointer = 0;
  int aw_pointer = 0;
  tmc_request ar_item = null;
  tmc_request aw_item = null;
  bit ar_busy = 1'b0;
  bit aw_busy = 1'b0;
  tmc_request w_queue [$];
  int w_beat = 0;
  int rready_pct = 100;
  int bready_pct = 100;
  int wvalid_pct = 100;
  int write_serial = 0;
  int ar_stall = 0;
  int aw_stall = 0;
  int max_ar_stall = 0;
  int max_aw_stall = 0;
  longint last_ar_cycle = -1;
  longint last_aw_cycle = -1;
  longint last_wlast_cycle = -1;
  bit master_in_reset = 1'b0;

  // PIN MONITOR
  longint last_column_cycle = -1;
  bit last_column_write = 1'b0;
  logic [22:0] last_column_line = '0;
  longint last_refresh_cycle = -1;
  longint columns_seen = 0;
  longint act_cycle [logic [15:0]];              // latest ACT of each {bank, row}
  longint first_act_cycle [logic [15:0]];        // first ACT of each {bank, row}

  initial begin
    for (int c = 0; c < CLIENTS; c++) begin
      read_mode[c] = GEN_OFF;
      write_mode[c] = GEN_OFF;
      read_pct[c] = 100;
      write_pct[c] = 100;
      region_base[c] = '0;
      region_lines[c] = 128;
      stream_read[c] = 0;
      stream_write[c] = 0;
      read_limit[c] = 16;
      write_limit[c] = 2;
      total_limit[c] = QUEUE_ENTRIES;
      directed_waiting[c] = 1'b0;
      reads_out[c] = 0;
      writes_out[c] = 0;
    end
  end

  function automatic int chance(int pct);
    return int'($urandom_range(99, 0) < pct);
  endfunction

  function automatic logic [22:0] line_at(int bank, int row, int column);
    return {14'(row), 2'(bank), 7'(column)};
  endfunction

  // New request of a client's generator, or null.
  function automatic tmc_request generate_request(int c, bit write);
    tmc_request request;
    int mode;
    logic [22:0] line;
    mode = write ? write_mode[c] : read_mode[c];
    if (mode == GEN_OFF || traffic_hold) return null;
    if (!chance(write ? write_pct[c] : read_pct[c])) return null;
    case (mode)
      GEN_ONE_STREAM: begin
        line = stream_line;
        stream_line = stream_line + 1;
      end
      GEN_STREAM: begin
        if (write) begin
          line = region_base[c] + 23'(stream_write[c] % region_lines[c]);
          stream_write[c]++;
        end else begin
          line = region_base[c] + 23'(stream_read[c] % region_lines[c]);
          stream_read[c]++;
        end
      end
      GEN_RANDOM: begin
        line = line_at($urandom_range(3, 0), {c[3:0], 10'($urandom_range(1023, 0))}, $urandom_range(127, 0));
      end
      GEN_FEW_ROWS: begin
        line = line_at($urandom_range(1, 0), 60 + $urandom_range(2, 0), $urandom_range(7, 0));
      end
      GEN_RECENT: begin
        if (recent_lines[c].size() == 0) return null;
        line = recent_lines[c][$urandom_range(recent_lines[c].size() - 1, 0)];
      end
      default: begin
        line = region_base[c] + 23'($urandom_range(region_lines[c] - 1, 0));
      end
    endcase
    request = new();
    request.write = write;
    request.id = 4'(c);
    request.addr = {3'b000, line, 6'b000000};
    request.len = 8'd3;
    request.size = 3'd4;
    request.burst = 2'b01;
    if (write) begin
      recent_lines[c].push_back(line);
      if (recent_lines[c].size() > 32) void'(recent_lines[c].pop_front());
    end
    return request;
  endfunction

  function automatic bit room_for(int c, bit write);
    if (reads_out[c] + writes_out[c] >= total_limit[c]) return 1'b0;
    return write ? writes_out[c] < write_limit[c] : reads_out[c] < read_limit[c];
  endfunction

  function automatic tmc_request pick(bit write);
    int start;
    start = write ? aw_pointer : ar_pointer;
    for (int k = 0; k < CLIENTS; k++) begin
      int c;
      tmc_request request;
      c = (start + k) % CLIENTS;
      request = null;
      if (directed_list[c].size() > 0) begin
        if (directed_list[c][0].write == write && !directed_waiting[c] && directed_list[c][0].not_before <= cycle + 1 &&
            room_for(c, write)) begin
          request = directed_list[c].pop_front();
          directed_waiting[c] = 1'b1;
        end
      end else if (room_for(c, write)) begin
        request = generate_request(c, write);
      end
      if (request != null) begin
        if (write) aw_pointer = (c + 1) % CLIENTS;
        else ar_pointer = (c + 1) % CLIENTS;
        return request;
      end
    end
    return null;
  endfunction

  function automatic void fill_write_data(tmc_request request);
    if (request.malformed) return;
    write_serial++;
    if (write_serial > 65535) $error("bench: more than 65535 writes in one run");
    for (int k = 0; k < LINE_BEATS; k++) begin
      request.data[k] = {write_word(write_serial, 2 * k + 1, {$urandom, $urandom}),
                         write_word(write_serial, 2 * k, {$urandom, $urandom})};
    end
  endfunction

  // DIRECTED REQUESTS
  function automatic tmc_request make_request(bit write, int id, logic [31:0] addr, int len = 3, int size = 4,
                                              int burst_type = 1);
    tmc_request request;
    request = new();
    request.write = write;
    request.id = 4'(id);
    request.addr = addr;
    request.len = 8'(len);
    request.size = 3'(size);
    request.burst = 2'(burst_type);
    request.malformed = is_malformed(addr, 8'(len), 3'(size), 2'(burst_type));
    request.directed = 1'b1;
    return request;
  endfunction

  function automatic void add(bit write, int id, logic [31:0] addr, longint not_before = 0, int len = 3,
                              int size = 4, int burst_type = 1);
    tmc_request request;
    request = make_request(write, id, addr, len, size, burst_type);
    request.not_before = not_before;
    directed_list[id].push_back(request);
  endfunction

  // AXI CHANNELS
  task automatic drive_ar();
    tmc_request request;
    if (axi_arvalid && axi_arready) begin
      last_ar_cycle = cycle;
      if (ar_item.directed) directed_waiting[ar_item.id] = 1'b0;
      ar_busy = 1'b0;
      axi_arvalid <= 1'b0;
      ar_stall = 0;
    end else if (axi_arvalid && sdram.init_step == 0 && sdram.mode_set) begin
      ar_stall++;
      if (ar_stall > max_ar_stall) max_ar_stall = ar_stall;
    end
    if (!ar_busy && rst_n && !master_in_reset) begin
      request = pick(1'b0);
      if (request != null) begin
        ar_item = request;
        ar_busy = 1'b1;
        reads_out[request.id]++;
        axi_arvalid <= 1'b1;
        axi_arid <= request.id;
        axi_araddr <= request.addr;
        axi_arlen <= request.len;
        axi_arsize <= request.size;
        axi_arburst <= request.burst;
      end
    end
  endtask

  task automatic drive_aw();
    tmc_request request;
    if (axi_awvalid && axi_awready) begin
      last_aw_cycle = cycle;
      if (aw_item.directed) directed_waiting[aw_item.id] = 1'b0;
      aw_busy = 1'b0;
      axi_awvalid <= 1'b0;
      aw_stall = 0;
    end else if (axi_awvalid && sdram.init_step == 0 && sdram.mode_set) begin
      aw_stall++;
      if (aw_stall > max_aw_stall) max_aw_stall = aw_stall;
    end
    if (!aw_busy && rst_n && !master_in_reset) begin
      request = pick(1'b1);
      if (request != null) begin
        aw_item = request;
        aw_busy = 1'b1;
        fill_write_data(request);
        writes_out[request.id]++;
        w_queue.push_back(request);
        axi_awvalid <= 1'b1;
        axi_awid <= request.id;
        axi_awaddr <= request.addr;
        axi_awlen <= request.len;
        axi_awsize <= request.size;
        axi_awburst <= request.burst;
      end
    end
  endtask

  task automatic drive_w();
    if (axi_wvalid && axi_wready) begin
      if (axi_wlast) last_wlast_cycle = cycle;
      w_beat++;
      if (w_beat == int'(w_queue[0].len) + 1) begin
        void'(w_queue.pop_front());
        w_beat = 0;
      end
      axi_wvalid <= 1'b0;
    end
    if (!(axi_wvalid && !axi_wready) && rst_n && !master_in_reset) begin
      if (w_queue.size() > 0 && chance(wvalid_pct) && (w_beat > 0 || w_queue[0].w_not_before <= cycle + 1)) begin
        tmc_request request;
        request = w_queue[0];
        axi_wvalid <= 1'b1;
        axi_wlast <= w_beat == int'(request.len);
        axi_wdata <= request.malformed ? {4{$urandom}} : request.data[w_beat];
      end else begin
        axi_wvalid <= 1'b0;
      end
    end
  endtask

  task automatic drive_responses();
    if (axi_bvalid && axi_bready) writes_out[axi_bid]--;
    if (axi_rvalid && axi_rready && axi_rlast) reads_out[axi_rid]--;
    axi_bready <= rst_n && chance(bready_pct);
    axi_rready <= rst_n && chance(rready_pct);
  endtask

  // Everything a core reset throws away on the master side.
  task automatic master_reset();
    master_in_reset = 1'b1;
    ar_busy = 1'b0;
    aw_busy = 1'b0;
    w_queue.delete();
    w_beat = 0;
    // called between clock edges only, so plain assignments cannot race the DUT
    axi_arvalid = 1'b0;
    axi_awvalid = 1'b0;
    axi_wvalid = 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      reads_out[c] = 0;
      writes_out[c] = 0;
      directed_waiting[c] = 1'b0;
    end
  endtask

  // PIN MONITOR
  logic last_arready = 1'b0;
  logic last_awready = 1'b0;
  longint last_arready_cycle = -1;

  task automatic watch_pins();
    logic [3:0] command;
    command = {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n};
    if (command == CMD_READ || command == CMD_WRITE) begin
      last_column_cycle = cycle;
      last_column_write = command == CMD_WRITE;
      last_column_line = {sdram.open_row(int'(phy_ba)), phy_ba, phy_addr[9:3]};
      columns_seen++;
    end
    if (command == CMD_REF || (command == CMD_PRE && phy_addr[10])) last_refresh_cycle = cycle;

    // rows are opened only for requests that wait for them
    if (command == CMD_ACT && rst_n) begin
      act_cycle[{phy_ba, phy_addr}] = cycle;
      if (!first_act_cycle.exists({phy_ba, phy_addr})) first_act_cycle[{phy_ba, phy_addr}] = cycle;
      if (!ref_model.row_needed(phy_ba, phy_addr)) begin
        $error("[cycle %0d] ACT of bank %0d row %0d, which no waiting request needs", cycle, phy_ba, phy_addr);
      end
    end

    // nothing is accepted in reset or before the SDRAM is initialised
    if ((axi_arvalid && axi_arready) || (axi_awvalid && axi_awready) || (axi_wvalid && axi_wready)) begin
      if (!rst_n || !sdram.mode_set || sdram.init_step != 0 || sdram.in_reset) begin
        $error("[cycle %0d] AXI handshake during reset or SDRAM initialisation", cycle);
      end
    end
    if (cycle <= 2) return;
    if (!rst_n && sdram.reset_edges > 0 && (axi_arready || axi_awready || axi_wready)) begin
      $error("[cycle %0d] AXI ready during core reset", cycle);
    end
    if ((axi_arready && last_arready) || (axi_awready && last_awready)) begin
      $error("[cycle %0d] AXI AR or AW ready high in two consecutive cycles", cycle);
    end
    last_arready = axi_arready;
    last_awready = axi_awready;
    if (axi_arready) last_arready_cycle = cycle;
  endtask

  // B AFTER WLAST
  // AXI4 has no write interleaving, so the n-th WLAST handshake closes the n-th AW
  // handshake, and W may run ahead of its AW. A B may rise only in a cycle after the
  // WLAST handshake of the write it answers, which for one ID is its oldest write without
  // a B. BVALID is judged in the cycle it rises, against the WLASTs of earlier cycles.
  typedef struct {
    longint cycle;
    logic [3:0] id;
    logic [1:0] resp;
    longint wlast_cycle;                         // -1 while its write is short of WLAST
  } b_start_t;

  logic [3:0] aw_ids_short_of_wlast [$];
  longint early_wlast_cycles [$];
  longint wlast_cycles [CLIENTS][$];             // writes through WLAST and without a B
  int writes_through_wlast [CLIENTS];
  int bs_given [CLIENTS];
  bit b_held = 1'b0;
  bit b_starts_kept = 1'b0;
  b_start_t b_starts [$];

  function automatic void write_through_wlast(logic [3:0] id, longint wlast_cycle);
    writes_through_wlast[id]++;
    if (writes_through_wlast[id] > bs_given[id]) wlast_cycles[id].push_back(wlast_cycle);
  endfunction

  task automatic watch_write_responses();
    if (!rst_n) begin
      aw_ids_short_of_wlast.delete();
      early_wlast_cycles.delete();
      for (int c = 0; c < CLIENTS; c++) begin
        wlast_cycles[c].delete();
        writes_through_wlast[c] = 0;
        bs_given[c] = 0;
      end
      b_held = 1'b0;
      return;
    end

    // B rising
    if (axi_bvalid && !b_held) begin
      b_start_t start;
      start.cycle = cycle;
      start.id = axi_bid;
      start.resp = axi_bresp;
      start.wlast_cycle = -1;
      if (writes_through_wlast[axi_bid] > bs_given[axi_bid]) begin
        start.wlast_cycle = wlast_cycles[axi_bid][0];
      end else begin
        $error("[cycle %0d] BVALID for id %0d before the cycle after its write's WLAST handshake, with %0d writes of the id through WLAST and %0d Bs given",
               cycle, axi_bid, writes_through_wlast[axi_bid], bs_given[axi_bid]);
      end
      if (b_starts_kept) b_starts.push_back(start);
    end
    if (axi_bvalid && axi_bready) begin
      bs_given[axi_bid]++;
      if (wlast_cycles[axi_bid].size() > 0) void'(wlast_cycles[axi_bid].pop_front());
    end
    b_held = axi_bvalid && !axi_bready;

    // AW and WLAST handshakes
    if (axi_awvalid && axi_awready) begin
      if (early_wlast_cycles.size() > 0) write_through_wlast(axi_awid, early_wlast_cycles.pop_front());
      else aw_ids_short_of_wlast.push_back(axi_awid);
    end
    if (axi_wvalid && axi_wready && axi_wlast) begin
      if (aw_ids_short_of_wlast.size() > 0) write_through_wlast(aw_ids_short_of_wlast.pop_front(), cycle);
      else early_wlast_cycles.push_back(cycle);
    end
  endtask

  // At rest every accepted write has passed WLAST and has its B.
  function automatic void check_writes_settled();
    if (aw_ids_short_of_wlast.size() > 0 || early_wlast_cycles.size() > 0) begin
      $error("[cycle %0d] %0d AWs short of WLAST and %0d WLASTs ahead of an AW at rest", cycle,
             aw_ids_short_of_wlast.size(), early_wlast_cycles.size());
    end
    for (int c = 0; c < CLIENTS; c++) begin
      if (writes_through_wlast[c] != bs_given[c]) begin
        $error("[cycle %0d] id %0d has %0d writes through WLAST and %0d Bs given at rest", cycle, c,
               writes_through_wlast[c], bs_given[c]);
      end
    end
  endfunction

  // Outputs must follow the reset as soon as it is asserted, without a clock edge.
  task automatic check_core_reset_outputs();
    #0.2;
    if (axi_arready || axi_awready || axi_wready || axi_bvalid || axi_rvalid) begin
      $error("AXI ready or valid high right after the assertion of rst_n");
    end
    if (!phy_cs_n || !phy_ras_n || !phy_cas_n || !phy_we_n || phy_wrdata_en || !phy_cke) begin
      $error("PHY command %b%b%b%b, cke %b, wrdata_en %b right after the assertion of rst_n", phy_cs_n, phy_ras_n,
             phy_cas_n, phy_we_n, phy_cke, phy_wrdata_en);
    end
  endtask

  task automatic check_ring_reset_outputs();
    #0.2;
    if (ring_out_valid) $error("ring_out_valid high right after the assertion of ring_rst_n");
  endtask

  always @(posedge clk) begin
    cycle = cycle + 1;
    while (sdram.events.size() > 0) ref_model.column_event(sdram.events.pop_front());
    watch_pins();
    watch_write_responses();
    follow_slots();
    drive_ar();
    drive_aw();
    drive_w();
    drive_responses();
    if (!rst_n) master_in_reset = 1'b1;
  end

  // RING MASTER
  typedef struct packed {
    logic [15:0] header;
    logic [31:0] data;
  } ring_packet_t;

  logic [15:0] ring_words [$];
  ring_packet_t ring_received [$];
  logic [15:0] ring_partial [$];
  longint ring_cycle = 0;
  int ring_reset_edges = 0;
  int ring_tx_index = 0;
  longint ring_tx_start = -1;                    // ring cycle of the latest packet's first word out
  longint ring_rx_start = -1;                    // ring cycle of the latest received packet's first word
  longint ring_rx_first = -1;
  bit core_ready_expected = 1'b1;

  always @(posedge ring_clk) begin
    ring_cycle = ring_cycle + 1;
    if (!ring_rst_n) begin
      ring_reset_edges++;
      ring_words.delete();
      ring_tx_index = 0;
      ring_in_valid <= 1'b0;
      if (ring_out_valid && ring_reset_edges > 0 && ring_cycle > 2) begin
        $error("[ring cycle %0d] ring_out_valid during ring reset", ring_cycle);
      end
      ring_partial.delete();
    end else begin
      ring_reset_edges = 0;
      if (ring_words.size() > 0) begin
        if (ring_tx_index == 0) ring_tx_start = ring_cycle;
        ring_tx_index = (ring_tx_index + 1) % 3;
        ring_in_valid <= 1'b1;
        ring_in_data <= ring_words.pop_front();
      end else begin
        ring_in_valid <= 1'b0;
        ring_in_data <= 16'h0000;
      end
      if (ring_out_valid) begin
        if (ring_partial.size() == 0) ring_rx_first = ring_cycle;
        ring_partial.push_back(ring_out_data);
        if (ring_partial.size() == 3) begin
          ring_rx_start = ring_rx_first;
          ring_received.push_back({ring_partial[0], ring_partial[1], ring_partial[2]});
          ring_partial.delete();
        end
      end else if (ring_partial.size() != 0) begin
        $error("[ring cycle %0d] ring packet broken after %0d words", ring_cycle, ring_partial.size());
      end
    end
  end

  function automatic logic [15:0] ring_header(logic [1:0] op, logic [2:0] node, logic [9:0] address,
                                              bit status = 1'b0);
    return {op, status, node, address};
  endfunction

  task automatic ring_send(ring_packet_t packet);
    ring_words.push_back(packet.header);
    ring_words.push_back(packet.data[31:16]);
    ring_words.push_back(packet.data[15:0]);
  endtask

  task automatic ring_receive(output ring_packet_t packet, output bit got, input int limit = 300,
                              input bit silence_allowed = 1'b0);
    int waited;
    waited = 0;
    got = 1'b0;
    packet = '0;
    while (ring_received.size() == 0) begin
      @(posedge ring_clk);
      waited++;
      if (waited > limit) begin
        if (!silence_allowed) $error("[ring cycle %0d] no ring packet within %0d ring cycles", ring_cycle, limit);
        return;
      end
    end
    packet = ring_received.pop_front();
    got = 1'b1;
  endtask

  // One access to this node; a request that comes back untaken is sent again. Right after a
  // ring reset the node may drop a packet that no idle cycle preceded, so that first
  // request may also meet silence.
  task automatic ring_access(bit write, logic [9:0] address, logic [31:0] value, output logic [31:0] result,
                             output bit status, input bit may_be_dropped = 1'b0);
    ring_packet_t request;
    ring_packet_t packet;
    bit got;
    int tries;
    request.header = ring_header(write ? RING_WRITE : RING_READ, RING_NODE, address);
    request.data = write ? value : 32'h0;
    tries = 0;
    forever begin
      while (ring_words.size() > 0) @(posedge ring_clk);
      ring_send(request);
      ring_receive(packet, got, may_be_dropped ? 40 : 300, may_be_dropped);
      may_be_dropped = 1'b0;
      if (!got) continue;
      if (packet == request) begin
        tries++;
        if (tries > 40) $error("[ring cycle %0d] request %h never taken", ring_cycle, request.header);
        repeat (2) @(posedge ring_clk);
        continue;
      end
      break;
    end
    if (packet.header[15:14] != (request.header[15:14] | 2'b10) || packet.header[12:0] != request.header[12:0]) begin
      $error("[ring cycle %0d] response header %h to request %h", ring_cycle, packet.header, request.header);
    end
    status = packet.header[13];
    result = packet.data;
    if (status && result != 32'h0) $error("[ring cycle %0d] error response with data %h", ring_cycle, result);
    if (!status && write && result != value) begin
      $error("[ring cycle %0d] write response data %h for written %h", ring_cycle, result, value);
    end
  endtask

  // REGISTERS
  logic [31:0] register_expect [int];

  function automatic logic [31:0] register_mask(logic [9:0] address);
    if (address < 10'h100) return 32'h1F;
    if (address < 10'h110) return 32'hFFF;
    if (address < 10'h120) return 32'hFF;
    case (address)
      REG_TRCD, REG_TRP, REG_TRAS, REG_TWR, REG_TMRD: return 32'hF;
      REG_TRC: return 32'h1F;
      REG_TRFC: return 32'h3F;
      REG_TREFI: return 32'hFFFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_default(logic [9:0] address);
    if (address < 10'h100) return {27'd0, 1'b0, address[3:0]};
    if (address < 10'h110) return DEFAULT_RATE;
    if (address < 10'h120) return DEFAULT_BURST;
    case (address)
      REG_TRCD: return DEFAULT_TRCD;
      REG_TRP: return DEFAULT_TRP;
      REG_TRAS: return DEFAULT_TRAS;
      REG_TRC: return DEFAULT_TRC;
      REG_TWR: return DEFAULT_TWR;
      REG_TRFC: return DEFAULT_TRFC;
      REG_TMRD: return DEFAULT_TMRD;
      REG_TREFI: return DEFAULT_TREFI;
      default: return 32'h0;
    endcase
  endfunction

  function automatic logic [31:0] register_value(logic [9:0] address);
    if (register_expect.exists(int'(address))) return register_expect[int'(address)];
    return register_default(address);
  endfunction

  // Mirrors a register write into the models.
  function automatic void note_register(logic [9:0] address, logic [31:0] value);
    logic [31:0] kept;
    kept = value & register_mask(address);
    if (register_mask(address) == 0) return;
    register_expect[int'(address)] = kept;
    if (address < 10'h100) begin
      ref_model.set_slot(int'(address), int'(kept[3:0]), kept[4]);
      table_write_settled(int'(address));
    end else if (address < 10'h120) begin
      int c;
      c = int'(address[3:0]);
      ref_model.set_bucket(c, int'(register_value(REG_RATE + 10'(c))), int'(register_value(REG_BURST + 10'(c))));
      bucket_event(c, int'(register_value(REG_RATE + 10'(c))), int'(register_value(REG_RATE + 10'(c))),
                   int'(register_value(REG_BURST + 10'(c))), int'(register_value(REG_BURST + 10'(c))), 1'b0);
    end else begin
      sdram.set_timing(int'(register_value(REG_TRCD)), int'(register_value(REG_TRP)),
                       int'(register_value(REG_TRAS)), int'(register_value(REG_TRC)),
                       int'(register_value(REG_TWR)), int'(register_value(REG_TRFC)),
                       int'(register_value(REG_TMRD)), int'(register_value(REG_TREFI)));
    end
  endfunction

  task automatic reg_write(logic [9:0] address, logic [31:0] value);
    logic [31:0] result;
    bit status;
    if (address >= REG_TRCD && address <= REG_TREFI && (value & register_mask(address)) < register_value(address)) begin
      note_register(address, value);
    end
    if (address >= REG_RATE && address < REG_TRCD) begin
      int c;
      int rate_value;
      int burst_value;
      c = int'(address[3:0]);
      rate_value = int'(register_value(REG_RATE + 10'(c)));
      burst_value = int'(register_value(REG_BURST + 10'(c)));
      if (address < REG_BURST) begin
        ref_model.bucket_write_pending(c, int'(value & register_mask(address)), burst_value);
        bucket_event(c, rate_value, int'(value & register_mask(address)), burst_value, burst_value, 1'b0);
      end else begin
        ref_model.bucket_write_pending(c, rate_value, int'(value & register_mask(address)));
        bucket_event(c, rate_value, rate_value, burst_value, int'(value & register_mask(address)), 1'b0);
      end
    end
    if (address < 10'h100) table_write_started(int'(address));
    ring_access(1'b1, address, value, result, status);
    if (status) $error("[ring cycle %0d] write of register %h answered with error status", ring_cycle, address);
    note_register(address, value);
  endtask

  task automatic reg_read(logic [9:0] address, output logic [31:0] value);
    bit status;
    ring_access(1'b0, address, 32'h0, value, status);
    if (status) $error("[ring cycle %0d] read of register %h answered with error status", ring_cycle, address);
  endtask

  task automatic reg_check(logic [9:0] address, logic [31:0] expected);
    logic [31:0] value;
    reg_read(address, value);
    if (value != expected) begin
      $error("[ring cycle %0d] register %h reads %h, expected %h", ring_cycle, address, value, expected);
    end
  endtask

  // Every register defaults to reset values in the core and the models.
  function automatic void forget_registers();
    register_expect.delete();
    sdram.set_timing(DEFAULT_TRCD, DEFAULT_TRP, DEFAULT_TRAS, DEFAULT_TRC, DEFAULT_TWR, DEFAULT_TRFC,
                     DEFAULT_TMRD, DEFAULT_TREFI);
  endfunction

  // RUN STEPS
  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_ring_cycles(int count);
    repeat (count) @(posedge ring_clk);
  endtask

  task automatic wait_init(int limit = 400);
    int waited;
    waited = 0;
    while (!(sdram.mode_set && sdram.init_step == 0 && !sdram.in_reset)) begin
      @(posedge clk);
      waited++;
      if (waited > limit) $error("[cycle %0d] SDRAM initialisation not finished after %0d cycles", cycle, limit);
    end
    wait_cycles(4);
  endtask

  task automatic power_up();
    #1.0;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    wait_cycles(10);
    #(period_ns / 3.0);
    rst_n = 1'b1;
    // a read and a write wait from the first cycle after the reset until init is done
    master_in_reset = 1'b0;
    add(1'b0, 15, address_of(3, 5, 1));
    add(1'b1, 14, address_of(3, 5, 2));
    @(posedge ring_clk);
    #7.0;
    ring_rst_n = 1'b1;
    wait_init();
    wait_response_all();
  endtask

  function automatic bit master_idle();
    if (ar_busy || aw_busy || w_queue.size() > 0) return 1'b0;
    for (int c = 0; c < CLIENTS; c++) begin
      if (directed_list[c].size() > 0 || reads_out[c] > 0 || writes_out[c] > 0) return 1'b0;
    end
    return ref_model.outstanding_all() == 0;
  endfunction

  task automatic drain(int limit = 6000);
    int waited;
    traffic_hold = 1'b1;
    waited = 0;
    while (!master_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) begin
        for (int c = 0; c < CLIENTS; c++) begin
          if (reads_out[c] > 0 || writes_out[c] > 0 || directed_list[c].size() > 0) begin
            $display("client %0d: %0d reads, %0d writes outstanding, %0d directed left", c, reads_out[c],
                     writes_out[c], directed_list[c].size());
          end
        end
        $error("[cycle %0d] traffic did not drain within %0d cycles", cycle, limit);
      end
    end
    wait_cycles(20);
  endtask

  task automatic finish_run();
    drain();
    ref_model.final_check();
    check_writes_settled();
    check_queue_parity();
    judge_owner_slots();
    $display("reads %0d, writes %0d, error reads %0d, error writes %0d, columns %0d, refreshes %0d, lines cut by reset %0d",
             ref_model.reads_done, ref_model.writes_done, ref_model.error_reads_done, ref_model.error_writes_done,
             sdram.read_commands + sdram.write_commands, sdram.ref_commands, sdram.poisoned.size());
    $display("BENCH PASS");
    $finish;
  endtask

  function automatic void clients_off();
    for (int c = 0; c < CLIENTS; c++) begin
      read_mode[c] = GEN_OFF;
      write_mode[c] = GEN_OFF;
    end
  endfunction

  // Bus figure over a window: busy SDRAM clocks over all SDRAM clocks.
  task automatic measure_bus(int window, output real busy_pct);
    longint busy_start;
    busy_start = sdram.busy_clocks;
    wait_cycles(window);
    busy_pct = 100.0 * real'(sdram.busy_clocks - busy_start) / real'(2 * window);
  endtask

  // RESERVATION TABLE
  // Reserved slot i sits in slot floor(15i/7), as in the layout of the interface
  // specification (section Reservation limit), so no three are adjacent and slots 240 to
  // 255 stay free. Owners are shuffled over these slots.
  task automatic program_reservation(int first_client, int clients, int slots_each, int rate_value, int burst_value);
    int owners [$];
    for (int c = 0; c < clients; c++) begin
      for (int k = 0; k < slots_each; k++) owners.push_back(first_client + c);
    end
    owners.shuffle();
    foreach (owners[i]) reg_write(10'((15 * i) / 7), {27'd0, 1'b1, 4'(owners[i])});
    for (int c = first_client; c < first_client + clients; c++) begin
      reg_write(REG_RATE + 10'(c), 32'(rate_value));
      reg_write(REG_BURST + 10'(c), 32'(burst_value));
    end
  endtask

  // RUN: ROW-HIT STREAMS
  task automatic run_rowhit(bit write);
    real busy;
    stream_line = line_at(0, 100, 0);
    for (int c = 0; c < 8; c++) begin
      if (write) begin
        write_mode[c] = GEN_ONE_STREAM;
        write_limit[c] = 2;
      end else if (c < 4) begin
        read_mode[c] = GEN_ONE_STREAM;
        read_limit[c] = 16;
      end
    end
    wait_cycles(400);
    measure_bus(3000, busy);
    $display("FIGURE rowhit_bus_busy_pct %0.1f", busy);
    clients_off();
  endtask

  // WRITE-BUFFER LINES
  // Rate 0 and burst 1 leave each client one more grant, so five writes per client leave
  // four of them waiting and all 64 lines taken, and every AW must still be accepted. The
  // buckets are then refilled while new writes with slow W beats take the lines as they
  // are freed.
  task automatic all_write_lines();
    int waited;
    int held;
    drain();
    traffic_hold = 1'b0;
    for (int round = 0; round < 2; round++) begin
      for (int c = 0; c < CLIENTS; c++) begin
        reg_write(REG_RATE + 10'(c), 0);
        reg_write(REG_BURST + 10'(c), 1);
        write_limit[c] = 8;
      end
      for (int c = 0; c < CLIENTS; c++) begin
        for (int k = 0; k < 5; k++) add(1'b1, c, address_of(c % 4, 130 + c, 8 * round + k));
      end
      waited = 0;
      while (directed_left() > 0 || aw_busy || w_queue.size() > 0) begin
        @(posedge clk);
        waited++;
        if (waited > 1500) begin
          $error("[cycle %0d] rowhit_write: %0d writes not accepted with every client within its line quota", cycle,
                 directed_left() + int'(aw_busy));
          break;
        end
      end
      wait_cycles(50);
      held = 0;
      for (int c = 0; c < CLIENTS; c++) held += ref_model.unissued_writes[c].size();
      if (held != 64) $error("[cycle %0d] rowhit_write: %0d writes wait for their WRITE, expected 64", cycle, held);
      wvalid_pct = 25;
      for (int c = 0; c < CLIENTS; c++) begin
        for (int k = 5; k < 8; k++) add(1'b1, c, address_of(c % 4, 130 + c, 8 * round + k));
      end
      for (int c = 0; c < CLIENTS; c++) begin
        reg_write(REG_RATE + 10'(c), DEFAULT_RATE);
        reg_write(REG_BURST + 10'(c), DEFAULT_BURST);
      end
      wait_response_all(8000);
      wvalid_pct = 100;
    end
  endtask

  // RUN: WORKLOAD
  task automatic run_workload();
    real busy;
    for (int c = 0; c < CLIENTS; c++) begin
      region_base[c] = line_at(c % 4, 200 + 8 * c, 0);
      region_lines[c] = 512;
      stream_write[c] = $urandom_range(63, 0);
      write_mode[c] = GEN_STREAM;
      read_mode[c] = GEN_RECENT;
      read_limit[c] = 6;
      write_limit[c] = 2;
      read_pct[c] = 50;
      write_pct[c] = 50;
    end
    wait_cycles(300);
    $display("FIGURE workload_start_ns %0.1f", $realtime);
    measure_bus(4000, busy);
    $display("FIGURE workload_end_ns %0.1f", $realtime);
    $display("FIGURE mixed_bus_busy_pct %0.1f", busy);
    $display("FIGURE cycles %0d", cycle);
    clients_off();
  endtask

  // RUN: IDLE LATENCY
  // One request at a time, every case twice, and a sample whose window meets a refresh is
  // dropped and taken again. The table gives the cycles from the arrival to the column command
  // by direction, bank state (closed, row hit, other row open) and the arrival's slot phase,
  // from the interface specification, section Idle latency. A write arrives with its last W
  // beat.
  localparam int IDLE_LATENCY_LIMIT = 12;
  localparam int IDLE_LATENCY [2][3][4] = '{'{'{8, 7, 6, 9}, '{8, 7, 6, 5}, '{8, 11, 10, 9}},
                                            '{'{8, 7, 6, 5}, '{8, 7, 6, 5}, '{8, 7, 6, 5}}};
  localparam int IDLE_SAMPLES_EACH = 2;

  // AR is ready every other cycle, and in an idle block always in the same two slot phases.
  // Reads can only arrive in the phase parity that this gives.
  function automatic int ar_parity();
    if (last_arready_cycle < 0 || last_column_cycle < 0) return -1;
    return int'(((last_arready_cycle - last_column_cycle) % 2 + 2) % 2);
  endfunction

  // Moves AR ready by one cycle against the slot grid. Out of reset AR and AW are ready in the
  // same cycles. After a lone read the write wins when AR and AW arrive together, and the read
  // waits one cycle, which moves AR ready for good.
  task automatic shift_ar_ready();
    int old_parity;
    old_parity = ar_parity();
    core_reset_pulse(4, period_ns * 0.4);
    master_in_reset = 1'b0;
    wait_init();
    add(1'b0, 1, address_of(0, 9, 0));
    wait_response_all();
    wait_cycles(8);
    add(1'b0, 2, address_of(1, 9, 0), cycle + 2);
    add(1'b1, 3, address_of(2, 9, 0), cycle + 2);
    wait_response_all();
    wait_cycles(16);
    $display("idle_latency: AR ready moved from phase parity %0d to %0d", old_parity, ar_parity());
  endtask

  task automatic run_idle_latency();
    int samples [2][3][4];
    int seen [2][3][4];
    int worst;
    int attempts;
    int id;
    int total;
    int shifts;
    int closest_aw;
    string state_name [3];
    state_name[0] = "bank closed";
    state_name[1] = "row hit";
    state_name[2] = "other row open";
    foreach (samples[d, s, p]) begin
      samples[d][s][p] = 0;
      seen[d][s][p] = -1;
    end
    worst = 0;
    attempts = 0;
    total = 0;
    shifts = 0;
    closest_aw = 1000;
    id = 0;
    // a column command gives the slot phase
    add(1'b0, 15, address_of(3, 7, 0));
    wait_response_all();

    forever begin
      int choices [$];
      int choice;
      int write;
      int state;
      int phase_wanted;
      int bank;
      int row;
      int left;
      int reachable;
      int parity;
      longint arrival;
      longint column;
      logic [22:0] line;
      bit clash;
      bit closed_bank;
      bit open_bank;

      // cases still short of samples that the banks and AR ready allow now
      left = 0;
      reachable = 0;
      closed_bank = 1'b0;
      open_bank = 1'b0;
      for (int b = 0; b < BANKS; b++) begin
        if (sdram.is_open(b)) open_bank = 1'b1;
        else closed_bank = 1'b1;
      end
      parity = ar_parity();
      foreach (samples[d, s, p]) begin
        if (samples[d][s][p] >= IDLE_SAMPLES_EACH) continue;
        left++;
        if (d == 0 && p % 2 != parity) continue;
        reachable++;
        if (s == 0 ? !closed_bank : !open_bank) continue;
        choices.push_back(12 * d + 4 * s + p);
      end
      if (left == 0) break;
      attempts++;
      if (attempts > 300) begin
        foreach (samples[d, s, p]) begin
          if (samples[d][s][p] < IDLE_SAMPLES_EACH) $display("not covered: %s %s phase %0d", d ? "write" : "read", state_name[s], p);
        end
        $error("idle_latency: cases left uncovered after %0d attempts", attempts);
        break;
      end
      // reads left in the other parity only, or a refresh awaited to close the banks
      if (choices.size() == 0) begin
        if (reachable == 0 && shifts == 0) begin
          shift_ar_ready();
          shifts++;
        end else begin
          wait_cycles(100);
        end
        continue;
      end
      choice = choices[$urandom_range(choices.size() - 1, 0)];
      write = choice / 12;
      state = (choice / 4) % 3;
      phase_wanted = choice % 4;

      bank = $urandom_range(BANKS - 1, 0);
      while (sdram.is_open(bank) != (state != 0)) bank = (bank + 1) % BANKS;
      row = state == 0 ? $urandom_range(2000, 1000) :
            state == 1 ? int'(sdram.open_row(bank)) : int'(sdram.open_row(bank)) + 1 + $urandom_range(50, 0);
      line = line_at(bank, row, $urandom_range(127, 0));
      id = (id + 1) % CLIENTS;

      // arrival in the wanted phase of the slot grid set by the last column command; a write's
      // AW comes four to six cycles ahead, and its W beats from three cycles ahead
      begin
        longint target;
        tmc_request request;
        target = cycle + 10;
        while ((target - last_column_cycle) % 4 != phase_wanted) target++;
        request = make_request(write, id, {3'b000, line, 6'b0});
        request.not_before = write ? target - 4 - $urandom_range(2, 0) : target;
        request.w_not_before = target - 3;
        directed_list[id].push_back(request);
      end
      wait_response_all();
      arrival = write ? (last_wlast_cycle > last_aw_cycle ? last_wlast_cycle : last_aw_cycle) : last_ar_cycle;
      column = last_column_cycle;
      clash = last_refresh_cycle >= arrival - 8;
      if (last_column_line != line || column <= arrival) begin
        $error("idle_latency: column command for line %h at cycle %0d does not answer the request for line %h at cycle %0d",
               last_column_line, column, line, arrival);
      end else if (!clash) begin
        int phase;
        int latency;
        phase = int'(((arrival - column) % 4 + 4) % 4);
        latency = int'(column - arrival);
        if (write && last_wlast_cycle - last_aw_cycle < closest_aw) closest_aw = int'(last_wlast_cycle - last_aw_cycle);
        samples[write][state][phase]++;
        total++;
        if (latency > worst) worst = latency;
        $display("idle %s %s, phase %0d: %0d cycles", write ? "write" : "read", state_name[state], phase, latency);
        if (latency > IDLE_LATENCY_LIMIT || latency != IDLE_LATENCY[write][state][phase]) begin
          $error("idle_latency: %s %s arriving in phase %0d at cycle %0d took %0d cycles, expected %0d",
                 write ? "write" : "read", state_name[state], phase, arrival, latency, IDLE_LATENCY[write][state][phase]);
        end
        if (seen[write][state][phase] < 0) seen[write][state][phase] = latency;
      end
      wait_cycles(16);
    end

    // one line per case
    for (int d = 0; d < 2; d++) begin
      for (int s = 0; s < 3; s++) begin
        $display("idle_latency: %s %s, phases 0 to 3: %0d %0d %0d %0d cycles (expected %0d %0d %0d %0d)",
                 d ? "write" : "read", state_name[s], seen[d][s][0], seen[d][s][1], seen[d][s][2], seen[d][s][3],
                 IDLE_LATENCY[d][s][0], IDLE_LATENCY[d][s][1], IDLE_LATENCY[d][s][2], IDLE_LATENCY[d][s][3]);
      end
    end
    $display("idle_latency: %0d samples, AW at least %0d cycles before the last W beat", total, closest_aw);
    $display("FIGURE idle_request_latency_cycles %0d", worst);
  endtask

  // Waits until one client has sent its directed requests and has every response.
  task automatic wait_client(int id, int limit);
    int waited;
    waited = 0;
    while (directed_list[id].size() > 0 || reads_out[id] > 0 || writes_out[id] > 0) begin
      @(posedge clk);
      waited++;
      if (waited > limit) $error("[cycle %0d] client %0d still has requests open after %0d cycles", cycle, id, limit);
    end
  endtask

  // Waits until every request of the master has its response.
  task automatic wait_response_all(int limit = 3000);
    int waited;
    waited = 0;
    while (!master_idle()) begin
      @(posedge clk);
      waited++;
      if (waited > limit) $error("[cycle %0d] responses missing after %0d cycles", cycle, limit);
    end
  endtask

  // RUN: RANDOM MIX AT THE MAXIMUM RESERVATION
  // Reference layout at R_max = 112: reserved slot i (0 to 111) is slot floor(15i/7) and
  // goes to client i mod 16, and slots 240 to 255 stay unreserved. Buckets stay at reset.
  task automatic run_random_mix();
    longint traffic_start;
    longint traffic_end;
    int result;
    int frames;
    int worst_client;
    int worst_grants;
    int matched;
    int reserved;
    reserved = 0;
    for (int index = 0; index < 112; index++) begin
      reg_write(10'((15 * index) / 7), {27'd0, 1'b1, 4'(index % CLIENTS)});
      reserved++;
    end
    for (int c = 0; c < CLIENTS; c++) begin
      read_mode[c] = GEN_RANDOM;
      write_mode[c] = GEN_RANDOM;
      read_limit[c] = 8;
      write_limit[c] = 2;
      read_pct[c] = 60;
      write_pct[c] = 40;
    end
    traffic_start = cycle;
    wait_cycles(6 * FRAME_SLOTS * SLOT_CYCLES + 200);
    traffic_end = cycle;
    owner_window_first = traffic_start;
    owner_window_last = traffic_end;
    clients_off();
    drain();
    result = ref_model.shortfall(traffic_start + FRAME_SLOTS * SLOT_CYCLES / 2, traffic_end, 12, frames, worst_client,
                                 worst_grants, matched);
    $display("random_mix: %0d reserved slots, %0d complete frames, %0d%% of reserved slots granted to their owners, worst client %0d with %0d lines",
             reserved, frames, matched, worst_client, worst_grants);
    if (frames < 4) $error("random_mix: only %0d complete frames with backlogged reserved clients", frames);
    $display("FIGURE reserved_slot_shortfall %0d", result);
    owner_slots();
  endtask

  // OWNERS AND CREDITS
  // Every client reads random lines of one row, so all are eligible together whenever they
  // have a request waiting, and each reserved slot must go to its owner. Credits are then
  // checked at rest, where each equals the client's reserved slots, and after two grants
  // at the start of a frame.
  task automatic owner_slots();
    longint first;
    longint last;
    longint frame_start;
    int in_reserved;
    int foreign;
    int pending [$];
    int rounds;
    for (int c = 0; c < CLIENTS; c++) begin
      read_mode[c] = GEN_REGION;
      region_base[c] = line_at(2, 77, 0);
      region_lines[c] = 128;
      read_limit[c] = 12;
      read_pct[c] = 100;
    end
    traffic_hold = 1'b0;
    wait_cycles(200);
    first = cycle;
    wait_cycles(2 * FRAME_SLOTS * SLOT_CYCLES + 100);
    last = cycle;
    clients_off();
    drain();
    ref_model.owner_grants(first, last, 12, in_reserved, foreign, frame_start);
    $display("random_mix: %0d columns in reserved slots from cycle %0d to %0d, %0d to other clients, frame start at cycle %0d",
             in_reserved, first, last, foreign, frame_start);
    if (in_reserved < 150) $error("random_mix: only %0d columns in reserved slots over two frames", in_reserved);

    // at rest, after a frame start
    wait_cycles(FRAME_SLOTS * SLOT_CYCLES + 50);
    for (int c = 0; c < CLIENTS; c++) reg_check(REG_CREDIT + 10'(c), 32'(ref_model.reserved_slots(c)));

    // two grants each, early in a frame; a credit read that may span the next frame start is
    // taken again in a later frame
    for (int c = 0; c < CLIENTS; c++) pending.push_back(c);
    traffic_hold = 1'b0;
    rounds = 0;
    while (pending.size() > 0) begin
      longint start;
      rounds++;
      if (rounds > 4) begin
        $error("random_mix: credits of %0d clients not read within a frame", pending.size());
        break;
      end
      start = frame_start;
      while (start < cycle + 8) start += FRAME_SLOTS * SLOT_CYCLES;
      wait_cycles(int'(start - cycle) + 4);
      foreach (pending[k]) begin
        add(1'b0, pending[k], address_of(2, 77, 2 * k));
        add(1'b0, pending[k], address_of(2, 77, 2 * k + 1));
      end
      wait_response_all();
      while (pending.size() > 0 && cycle + 100 < start + FRAME_SLOTS * SLOT_CYCLES) begin
        logic [31:0] value;
        int c;
        c = pending[0];
        reg_read(REG_CREDIT + 10'(c), value);
        if (cycle + 4 >= start + FRAME_SLOTS * SLOT_CYCLES) break;
        if (value != 32'(ref_model.reserved_slots(c) - 2)) begin
          $error("[cycle %0d] credit of client %0d reads %0d after two grants in the frame, expected %0d", cycle, c, value,
                 ref_model.reserved_slots(c) - 2);
        end
        void'(pending.pop_front());
      end
    end
  endtask

  // RUN: ECC
  task automatic run_ecc();
    logic [LINE_WORDS-1:0][71:0] flips;
    logic [31:0] value;
    int lines;
    lines = 12;
    for (int k = 0; k < lines; k++) add(1'b1, 2, address_of(k % 4, 300 + k, 5 * k));
    wait_response_all();
    reg_check(REG_ECC_CORRECTED, 32'h0);
    reg_check(REG_ECC_UNCORRECTABLE, 32'h0);
    for (int round = 0; round < 2; round++) begin
      for (int k = 0; k < lines; k++) begin
        logic [22:0] line;
        line = line_of(address_of(k % 4, 300 + k, 5 * k));
        flips = '0;
        case (k)
          0: ;
          1: flips[0][$urandom_range(63, 0)] = 1'b1;
          2: flips[7][64 + $urandom_range(7, 0)] = 1'b1;
          3: begin
            flips[2][3] = 1'b1;
            flips[3][60] = 1'b1;
          end
          4: begin
            flips[4][10] = 1'b1;
            flips[4][11] = 1'b1;
          end
          5: begin
            flips[5][0] = 1'b1;
            flips[5][70] = 1'b1;
          end
          6: begin
            flips[6][65] = 1'b1;
            flips[6][66] = 1'b1;
          end
          7: begin
            flips[0][20] = 1'b1;
            flips[0][40] = 1'b1;
            flips[1][33] = 1'b1;
          end
          8: begin
            for (int w = 0; w < LINE_WORDS; w++) flips[w][$urandom_range(71, 0)] = 1'b1;
          end
          9: begin
            for (int w = 0; w < LINE_WORDS; w++) begin
              int first;
              first = $urandom_range(70, 0);
              flips[w][first] = 1'b1;
              flips[w][first + 1 + $urandom_range(70 - first, 0)] = 1'b1;
            end
          end
          10: flips[3][63] = 1'b1;
          default: flips[1][71] = 1'b1;
        endcase
        sdram.inject(line, flips);
        add(1'b0, 2 + round, {3'b000, line, 6'b0});
      end
      wait_response_all();
      reg_check(REG_ECC_CORRECTED, 32'(ref_model.ecc_corrected));
      reg_check(REG_ECC_UNCORRECTABLE, 32'(ref_model.ecc_uncorrectable));
      $display("ecc round %0d: %0d corrected, %0d uncorrectable beats", round, ref_model.ecc_corrected,
               ref_model.ecc_uncorrectable);
      if (round == 0) begin
        reg_write(REG_ECC_CORRECTED, 32'h1234);
        reg_check(REG_ECC_CORRECTED, 32'h0);
        reg_check(REG_ECC_UNCORRECTABLE, 32'(ref_model.ecc_uncorrectable));
        reg_write(REG_ECC_UNCORRECTABLE, 32'h0);
        reg_check(REG_ECC_UNCORRECTABLE, 32'h0);
        reg_write(REG_QUEUE_PARITY, 32'hFFFF);
        reg_check(REG_QUEUE_PARITY, 32'h0);
        ref_model.clear_ecc_counts();
      end
    end
    // clean reads after the errors
    for (int k = 0; k < lines; k++) add(1'b0, 7, address_of(k % 4, 300 + k, 5 * k));
    wait_response_all();
    full_buffers();
  endtask

  function automatic int directed_left();
    int count;
    count = 0;
    for (int c = 0; c < CLIENTS; c++) count += directed_list[c].size();
    return count;
  endfunction

  // R is held behind a long error read while 64 reads land, so every read line is taken
  // and none has been read out yet. The last line ends in an uncorrectable beat and the
  // first is clean. Then every client's queue is filled to its 32 entries, and one more
  // read must wait.
  task automatic full_buffers();
    longint reads_before;
    int waited;
    rready_pct = 0;
    for (int c = 0; c < CLIENTS; c++) begin
      read_limit[c] = 4 * QUEUE_ENTRIES;
      total_limit[c] = 4 * QUEUE_ENTRIES;
    end
    add(1'b0, 1, address_of(2, 90, 0), 0, 63);
    wait_cycles(40);
    begin
      logic [LINE_WORDS-1:0][71:0] flips;
      flips = '0;
      flips[7][5] = 1'b1;
      flips[7][40] = 1'b1;
      sdram.inject(line_of(address_of(2, 91, 63)), flips);
    end
    reads_before = sdram.read_commands;
    for (int k = 0; k < 64; k++) add(1'b0, 0, address_of(2, 91, k));
    waited = 0;
    while (sdram.read_commands - reads_before < 64) begin
      @(posedge clk);
      waited++;
      if (waited > 1000) begin
        $error("[cycle %0d] ecc: only %0d of 64 reads on the pins with R held", cycle, sdram.read_commands - reads_before);
        break;
      end
    end
    wait_cycles(30);
    for (int c = 0; c < CLIENTS; c++) begin
      for (int k = 0; k < QUEUE_ENTRIES; k++) add(1'b0, c, address_of(3, 92 + c, k));
    end
    waited = 0;
    while (directed_left() > 0 || ar_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 1500) begin
        $error("[cycle %0d] ecc: AR held with %0d reads left to send, although no queue holds 32 entries", cycle,
               directed_left() + int'(ar_busy));
        break;
      end
    end
    // the 33rd read of a client stays in the AR input register, so the one after it waits
    add(1'b0, 9, address_of(3, 92, 100));
    add(1'b0, 9, address_of(3, 92, 101));
    wait_cycles(60);
    if (directed_left() > 0 || !ar_busy) $error("[cycle %0d] ecc: AR accepted two reads beyond a full queue", cycle);
    rready_pct = 100;
    wait_response_all(8000);
    reg_check(REG_ECC_CORRECTED, 32'(ref_model.ecc_corrected));
    reg_check(REG_ECC_UNCORRECTABLE, 32'(ref_model.ecc_uncorrectable));
  endtask

  // RUN: MALFORMED BURSTS
  task automatic run_malformed();
    int id;
    malformed_writes_wait();
    id = 3;
    rready_pct = 70;
    bready_pct = 60;
    // a valid write waiting for its B, then a malformed AW on the same id
    add(1'b1, id, address_of(1, 40, 0));
    add(1'b1, id, address_of(1, 40, 1), 0, 0);
    add(1'b0, id, address_of(1, 40, 0));
    add(1'b0, id, address_of(1, 40, 2), 0, 7);
    add(1'b0, id, address_of(1, 40, 0));
    add(1'b0, id, address_of(1, 40, 3), 0, 3, 3);
    add(1'b0, id, address_of(1, 40, 4), 0, 3, 4, 0);
    add(1'b0, id, address_of(1, 40, 5), 0, 3, 4, 2);
    add(1'b0, id, address_of(1, 40, 6) | 32'h20, 0, 3);
    add(1'b0, id, address_of(1, 40, 7) | 32'h2000_0000, 0, 3);
    add(1'b0, id, address_of(1, 40, 8), 0, 15);
    add(1'b1, id, address_of(1, 40, 9), 0, 3, 3);
    add(1'b1, id, address_of(1, 40, 10), 0, 1);
    add(1'b1, id, address_of(1, 40, 11) | 32'h8000_0000, 0, 3);
    add(1'b1, id, address_of(1, 40, 12), 0, 3, 4, 2);
    add(1'b0, id, address_of(1, 40, 0));
    // random mix of valid and malformed bursts on one id, with valid traffic beside it
    read_mode[9] = GEN_REGION;
    write_mode[9] = GEN_REGION;
    region_base[9] = line_at(1, 40, 0);
    region_lines[9] = 16;
    read_pct[9] = 40;
    write_pct[9] = 30;
    for (int k = 0; k < 60; k++) begin
      bit write;
      int kind;
      logic [31:0] addr;
      write = 1'($urandom_range(1, 0));
      kind = $urandom_range(9, 0);
      addr = address_of(1, 40, $urandom_range(15, 0));
      case (kind)
        0: add(write, id, addr, 0, $urandom_range(2, 0));
        1: add(write, id, addr, 0, 4 + $urandom_range(11, 0));
        2: add(write, id, addr, 0, 3, $urandom_range(3, 0));
        3: add(write, id, addr, 0, 3, 4, 2 * $urandom_range(1, 0));
        4: add(write, id, addr | 32'(8 * (1 + $urandom_range(6, 0))), 0, 3);
        5: add(write, id, addr | {3'(1 + $urandom_range(6, 0)), 29'd0}, 0, 3);
        default: add(write, id, addr);
      endcase
    end
    read_limit[id] = 8;
    write_limit[id] = 2;
    wait_client(id, 8000);
    clients_off();
    queue_depth();
  endtask

  // MALFORMED WRITES AND WLAST
  // Each case runs alone on an idle block, with its W beats held back for a number of
  // cycles after its last AW handshake, so any B during the hold is early. Every B must
  // then rise after the WLAST of its own write, as the B after WLAST check records it.
  localparam longint W_HELD = 64'h3FFF_FFFF_FFFF_FFFF;

  task automatic send_held(tmc_request requests [$], int hold, string what);
    int waited;
    b_starts.delete();
    b_starts_kept = 1'b1;
    foreach (requests[k]) begin
      requests[k].w_not_before = W_HELD;
      directed_list[requests[k].id].push_back(requests[k]);
    end

    // all AWs in
    waited = 0;
    while (directed_left() > 0 || aw_busy) begin
      @(posedge clk);
      waited++;
      if (waited > 200) begin
        $error("[cycle %0d] malformed: %s, %0d AWs not accepted within 200 cycles", cycle, what,
               directed_left() + int'(aw_busy));
        break;
      end
    end

    // hold, then release
    wait_cycles(hold);
    foreach (b_starts[k]) begin
      $error("[cycle %0d] malformed: %s, B for id %0d at cycle %0d while W was held", cycle, what, b_starts[k].id,
             b_starts[k].cycle);
    end
    foreach (requests[k]) requests[k].w_not_before = 0;
    wait_response_all(1000);
  endtask

  // Takes the recorded Bs of one ID, which must carry these responses in this order.
  function automatic void expect_bs(string what, int id, logic [1:0] resps [$]);
    b_start_t others [$];
    int taken;
    taken = 0;
    foreach (b_starts[k]) begin
      if (b_starts[k].id != 4'(id)) begin
        others.push_back(b_starts[k]);
        continue;
      end
      if (taken < resps.size() && b_starts[k].resp != resps[taken]) begin
        $error("[cycle %0d] malformed: %s, B %0d of id %0d has BRESP %0d, expected %0d", cycle, what, taken + 1, id,
               b_starts[k].resp, resps[taken]);
      end
      if (b_starts[k].wlast_cycle < 0) begin
        $error("[cycle %0d] malformed: %s, B %0d of id %0d at cycle %0d before the cycle after its write's WLAST handshake",
               cycle, what, taken + 1, id, b_starts[k].cycle);
      end
      taken++;
    end
    if (taken != resps.size()) begin
      $error("[cycle %0d] malformed: %s, %0d Bs for id %0d, expected %0d", cycle, what, taken, id, resps.size());
    end
    b_starts = others;
  endfunction

  function automatic void end_b_record(string what);
    foreach (b_starts[k]) begin
      $error("[cycle %0d] malformed: %s, unexpected B for id %0d at cycle %0d", cycle, what, b_starts[k].id,
             b_starts[k].cycle);
    end
    b_starts.delete();
    b_starts_kept = 1'b0;
  endfunction

  task automatic malformed_writes_wait();
    tmc_request requests [$];
    string what;
    logic [31:0] base;

    // right after the reset, W held low for 60 cycles
    what = "AW above 512 MiB with W held";
    requests.push_back(make_request(1'b1, 13, 32'hAD20_BDC0));
    send_held(requests, 60, what);
    expect_bs(what, 13, '{RESP_SLVERR});
    end_b_record(what);

    // W beats behind the 107 beats of a long malformed write on another ID
    what = "AW above 512 MiB behind AWLEN 106";
    requests.delete();
    requests.push_back(make_request(1'b1, 6, address_of(2, 50, 0), 106));
    requests.push_back(make_request(1'b1, 13, 32'hAD20_BDC0));
    send_held(requests, 0, what);
    expect_bs(what, 6, '{RESP_SLVERR});
    expect_bs(what, 13, '{RESP_SLVERR});
    end_b_record(what);

    // two malformed writes and a normal one on one ID
    what = "normal write behind malformed writes of its ID";
    write_limit[13] = 4;
    requests.delete();
    requests.push_back(make_request(1'b1, 13, address_of(1, 44, 3) | 32'h8));
    requests.push_back(make_request(1'b1, 13, address_of(1, 44, 4), 1));
    requests.push_back(make_request(1'b1, 13, address_of(1, 44, 5)));
    send_held(requests, 30, what);
    expect_bs(what, 13, '{RESP_SLVERR, RESP_SLVERR, RESP_OKAY});
    end_b_record(what);
    write_limit[13] = 2;

    // every kind of malformed AW, W after a short hold
    // Holds start at four cycles so that WLAST comes later than an error B that left as
    // soon as its entry was popped.
    base = address_of(1, 45, 0);
    for (int kind = 0; kind < 12; kind++) begin
      int id;
      int hold;
      string name;
      id = (5 + kind) % CLIENTS;
      hold = 4 + $urandom_range(6, 0);
      requests.delete();
      case (kind)
        0: begin
          name = "burst FIXED";
          requests.push_back(make_request(1'b1, id, base, 3, 4, 0));
        end
        1: begin
          name = "burst WRAP";
          requests.push_back(make_request(1'b1, id, base, 3, 4, 2));
        end
        2: begin
          name = "AWLEN 0";
          requests.push_back(make_request(1'b1, id, base, 0));
        end
        3: begin
          name = "AWLEN 1";
          requests.push_back(make_request(1'b1, id, base, 1));
        end
        4: begin
          name = "AWLEN 7";
          requests.push_back(make_request(1'b1, id, base, 7));
        end
        5: begin
          name = "AWLEN 15";
          requests.push_back(make_request(1'b1, id, base, 15));
        end
        6: begin
          name = "AWSIZE 0";
          requests.push_back(make_request(1'b1, id, base, 3, 0));
        end
        7: begin
          name = "AWSIZE 3";
          requests.push_back(make_request(1'b1, id, base, 3, 3));
        end
        8: begin
          name = "address 8 bytes into its line";
          requests.push_back(make_request(1'b1, id, base | 32'h8));
        end
        9: begin
          name = "address 48 bytes into its line";
          requests.push_back(make_request(1'b1, id, base | 32'h30));
        end
        10: begin
          name = "address above 512 MiB";
          requests.push_back(make_request(1'b1, id, base | 32'h2000_0000));
        end
        default: begin
          name = "address above 3.5 GiB";
          requests.push_back(make_request(1'b1, id, base | 32'hE000_0000));
        end
      endcase
      what = $sformatf("%s on id %0d with W held %0d cycles", name, id, hold);
      send_held(requests, hold, what);
      expect_bs(what, id, '{RESP_SLVERR});
      end_b_record(what);
    end
  endtask

  // QUEUE DEPTH
  // Rate 0 and burst 1 stop a client after one more grant, so its requests stay queued.
  // In each pair, one client fills its queue with 32 reads and takes a 33rd into the AR
  // input register, after which a further read must wait. The other fills its queue with
  // reads and takes an AW into the AW input register, after which a further write must wait.
  task automatic queue_depth();
    rready_pct = 100;
    bready_pct = 100;
    for (int pair = 0; pair < CLIENTS / 2; pair++) begin
      int pair_clients [2];
      int reader;
      int writer;
      int waited;
      reader = pair;
      writer = pair + CLIENTS / 2;
      pair_clients = '{reader, writer};
      foreach (pair_clients[k]) begin
        reg_write(REG_RATE + 10'(pair_clients[k]), 0);
        reg_write(REG_BURST + 10'(pair_clients[k]), 1);
        read_limit[pair_clients[k]] = QUEUE_ENTRIES + 8;
        total_limit[pair_clients[k]] = QUEUE_ENTRIES + 8;
        write_limit[pair_clients[k]] = 4;
      end
      add(1'b0, reader, address_of(0, 140, 0));
      add(1'b0, writer, address_of(0, 140, 1));
      wait_response_all();
      for (int k = 0; k < QUEUE_ENTRIES; k++) add(1'b0, writer, address_of(1, 141 + writer, k));
      waited = 0;
      while (directed_list[writer].size() > 0 || ar_busy) begin
        @(posedge clk);
        waited++;
        if (waited > 400) begin
          $error("[cycle %0d] malformed: client %0d took only %0d of 32 reads into its queue", cycle, writer,
                 ref_model.reads[writer].size());
          break;
        end
      end
      for (int k = 0; k < QUEUE_ENTRIES + 2; k++) add(1'b0, reader, address_of(2, 141 + reader, k));
      add(1'b1, writer, address_of(3, 141, 2 * pair));
      add(1'b1, writer, address_of(3, 141, 2 * pair + 1));
      wait_cycles(200);
      if (ref_model.reads[reader].size() != QUEUE_ENTRIES + 1 || !ar_busy || ar_item.id != 4'(reader)) begin
        $error("[cycle %0d] malformed: client %0d has %0d reads accepted and %0d waiting, expected 33 and 1", cycle, reader,
               ref_model.reads[reader].size(), directed_list[reader].size() + int'(ar_busy));
      end
      if (ref_model.reads[writer].size() != QUEUE_ENTRIES || ref_model.writes[writer].size() != 1 || !aw_busy) begin
        $error("[cycle %0d] malformed: client %0d with 32 reads queued has %0d writes accepted and %0d waiting, expected 1 and 1",
               cycle, writer, ref_model.writes[writer].size(), directed_list[writer].size() + int'(aw_busy));
      end
      foreach (pair_clients[k]) begin
        reg_write(REG_RATE + 10'(pair_clients[k]), DEFAULT_RATE);
        reg_write(REG_BURST + 10'(pair_clients[k]), DEFAULT_BURST);
      end
      wait_response_all(4000);
    end
  endtask

  // QUEUE PARITY
  // Every queue entry carries an even-parity bit, checked when the refill lands the
  // word read from the queue SRAM. The ports cannot corrupt a stored word, so this
  // bench expects a count of 0; the queue parity bench (tmc_parity_tb) inverts the
  // parity bit of stored words through the SRAM model and adds each to
  // queue_parity_flips. Runs that reset the core mid-run clear the count with it and
  // are given no flips.
  int queue_parity_flips = 0;
  bit queue_parity_inject = 1'b0;

  task automatic check_queue_parity();
    logic [31:0] value;
    reg_read(REG_QUEUE_PARITY, value);
    if (value != 32'(queue_parity_flips)) begin
      $error("[cycle %0d] queue parity count reads %0d, expected %0d", cycle, value, queue_parity_flips);
    end
    $display("queue parity: %0d entries counted, %0d parity bits inverted in the SRAM", value, queue_parity_flips);
  endtask

  // One client queues more reads than its head holds, so that most go through the
  // queue SRAM; with queue_parity_inject set, tmc_parity_tb inverts bit 0 of some of
  // the words written. The count must equal the inversions, a write clears it, and a
  // second batch without inversions leaves it at 0.
  task automatic run_queue_parity();
    int flips;
    rready_pct = 100;
    bready_pct = 100;
    reg_check(REG_QUEUE_PARITY, 32'h0);
    queue_parity_inject = 1'b1;
    for (int k = 0; k < QUEUE_ENTRIES; k++) add(1'b0, 5, address_of(k % 4, 200 + k / 4, 3 * k));
    for (int k = 0; k < 12; k++) add(1'b1, 11, address_of(k % 4, 260, 5 * k));
    wait_response_all();
    queue_parity_inject = 1'b0;
    flips = queue_parity_flips;
    if ($test$plusargs("inject") && flips == 0) $error("queue parity: no parity bit was inverted");
    check_queue_parity();
    reg_write(REG_QUEUE_PARITY, 32'h0);
    queue_parity_flips = 0;
    check_queue_parity();
    for (int k = 0; k < QUEUE_ENTRIES; k++) add(1'b0, 6, address_of(k % 4, 220 + k / 4, 3 * k));
    wait_response_all();
    check_queue_parity();
    $display("queue parity: %0d inversions counted before the clear", flips);
  endtask

  // RUN: SLOW CLIENTS
  localparam int SLOW_RATE = 16;

  task automatic run_slow_clients();
    longint traffic_start;
    longint traffic_end;
    int result;
    int frames;
    int worst_client;
    int worst_grants;
    int matched;
    // four reserved clients with 28 slots each, 112 in all (R_max); their buckets allow 35
    // lines a frame, a quarter above the reservation, since a bucket set exactly at it
    // may lose a line
    program_reservation(0, 4, 28, 35 * 4, 4);
    for (int c = 12; c < 14; c++) begin
      reg_write(REG_RATE + 10'(c), SLOW_RATE);
      reg_write(REG_BURST + 10'(c), 2);
    end
    ref_model.strict_order = 1'b0;
    // a slow client's 32 entries take 32 x 256 cycles to drain at its rate
    ref_model.response_limit = 12000;
    for (int c = 0; c < 4; c++) begin
      read_mode[c] = GEN_RANDOM;
      write_mode[c] = GEN_RANDOM;
      read_limit[c] = 10;
      write_limit[c] = 2;
    end
    // unreserved clients at full rate take every slot they can
    for (int c = 4; c < 12; c++) begin
      read_mode[c] = GEN_RANDOM;
      write_mode[c] = GEN_RANDOM;
      read_limit[c] = 8;
      write_limit[c] = 2;
    end
    // the slow clients flood both queues up to the full 32 entries
    for (int c = 12; c < 14; c++) begin
      read_mode[c] = GEN_RANDOM;
      write_mode[c] = GEN_RANDOM;
      read_limit[c] = 24;
      write_limit[c] = 8;
      total_limit[c] = QUEUE_ENTRIES;
    end
    traffic_start = cycle;
    wait_cycles(8 * FRAME_SLOTS * SLOT_CYCLES);
    traffic_end = cycle;
    for (int c = 12; c < 14; c++) begin
      int lines;
      int most;
      // the bucket bounds a client from above only, since a client without credit may
      // wait while its bucket is full
      lines = ref_model.grants_between(c, traffic_start, traffic_end);
      most = 2 + int'((longint'(SLOW_RATE) * (traffic_end - traffic_start)) / LEVEL_ONE_LINE) + 1;
      $display("slow client %0d: %0d lines in %0d cycles (bucket allows at most %0d)", c, lines,
               traffic_end - traffic_start, most);
      if (lines > most) $error("slow_clients: client %0d got %0d lines, its bucket allows %0d", c, lines, most);
      if (lines == 0) $error("slow_clients: client %0d got no line in %0d cycles", c, traffic_end - traffic_start);
    end
    clients_off();
    for (int c = 12; c < 14; c++) reg_write(REG_RATE + 10'(c), DEFAULT_RATE);
    drain(8000);
    result = ref_model.shortfall(traffic_start + FRAME_SLOTS * SLOT_CYCLES / 2, traffic_end, 12, frames, worst_client,
                                 worst_grants, matched);
    $display("slow_clients: %0d complete frames, worst reserved client %0d with %0d lines, AR stall %0d, AW stall %0d cycles",
             frames, worst_client, worst_grants, max_ar_stall, max_aw_stall);
    if (max_ar_stall > 8 || max_aw_stall > 8) begin
      $error("slow_clients: AR or AW held off for %0d / %0d cycles", max_ar_stall, max_aw_stall);
    end
    if (frames < 2) $error("slow_clients: only %0d complete frames with backlogged reserved clients", frames);
    if (result > 0) $error("slow_clients: reserved client %0d got %0d lines of its %0d slots", worst_client, worst_grants,
                           ref_model.reserved_slots(worst_client));
    own_rates();
  endtask

  // EVERY CLIENT AT ITS OWN RATE
  // Client c refills at 16 + 4c per cycle into a bucket of two lines, and all read one row.
  // Together they ask for under three quarters of the bus, so each gets close to its rate,
  // and never more than its bucket allows.
  task automatic own_rates();
    longint first;
    longint last;
    for (int c = 0; c < CLIENTS; c++) begin
      reg_write(REG_RATE + 10'(c), 32'(16 + 4 * c));
      reg_write(REG_BURST + 10'(c), 2);
      read_mode[c] = GEN_REGION;
      write_mode[c] = GEN_OFF;
      region_base[c] = line_at(1, 66, 0);
      region_lines[c] = 128;
      read_limit[c] = 6;
      read_pct[c] = 100;
      total_limit[c] = QUEUE_ENTRIES;
    end
    traffic_hold = 1'b0;
    wait_cycles(300);
    first = cycle;
    wait_cycles(3000);
    last = cycle;
    clients_off();
    for (int c = 0; c < CLIENTS; c++) reg_write(REG_RATE + 10'(c), DEFAULT_RATE);
    drain();
    for (int c = 0; c < CLIENTS; c++) begin
      int lines;
      real expected;
      lines = ref_model.grants_between(c, first, last);
      expected = real'(16 + 4 * c) * real'(last - first) / real'(LEVEL_ONE_LINE);
      $display("client %0d at rate %0d: %0d lines in %0d cycles, %0.1f by its rate", c, 16 + 4 * c, lines, last - first, expected);
      if (real'(lines) > expected + 3.0 || real'(lines) < expected - 4.0) begin
        $error("slow_clients: client %0d got %0d lines in %0d cycles at a rate of %0.1f lines", c, lines, last - first, expected);
      end
    end
  endtask

  // RUN: ROW CONFLICTS
  // Each request must be answered well before a refresh could break a deadlock.
  task automatic expect_quick(int limit);
    wait_response_all(limit);
  endtask

  // Write-after-read extensions stretch at most every other slot by two cycles.
  localparam int LONGEST_FRAME_CYCLES = FRAME_SLOTS * SLOT_CYCLES + FRAME_SLOTS;

  task automatic run_row_conflict();
    longint traffic_start;
    longint traffic_end;
    int result;
    int frames;
    int worst_client;
    int worst_grants;
    int matched;
    // one client: X (bank 0 row 2), Y (bank 0 row 1), Z (bank 0 row 2)
    for (int variant = 0; variant < 4; variant++) begin
      int bank;
      bank = variant;
      add(variant[0], 5, address_of(bank, 2, 1));
      add(variant[1], 5, address_of(bank, 1, 2));
      add(1'b0, 5, address_of(bank, 2, 3));
      add(1'b1, 5, address_of(bank, 1, 4));
      add(1'b0, 5, address_of(bank, 2, 5));
      expect_quick(200);
    end
    // two clients crossing banks with both second rows open
    add(1'b0, 9, address_of(1, 8, 0));
    add(1'b0, 10, address_of(0, 6, 0));
    expect_quick(200);
    add(1'b0, 6, address_of(0, 5, 1));
    add(1'b0, 6, address_of(1, 8, 2));
    add(1'b1, 7, address_of(1, 3, 3));
    add(1'b1, 7, address_of(0, 6, 4));
    expect_quick(200);
    // an out-of-budget client's open row must not hold off another client
    reg_write(REG_BURST + 10'd11, 1);
    reg_write(REG_RATE + 10'd11, 4);
    add(1'b0, 11, address_of(2, 10, 0));
    add(1'b0, 11, address_of(2, 10, 1));
    add(1'b0, 11, address_of(2, 10, 2));
    wait_cycles(60);
    add(1'b0, 12, address_of(2, 11, 0));
    add(1'b1, 12, address_of(2, 12, 0));
    wait_client(12, 150);
    reg_write(REG_RATE + 10'd11, DEFAULT_RATE);
    wait_response_all();
    // alternating owners on one bank, another client on that bank and one elsewhere
    for (int s = 0; s < 32; s++) reg_write(10'(s), {27'd0, 1'b1, s[0] ? 4'd3 : 4'd2});
    region_base[2] = line_at(3, 40, 0);
    region_base[3] = line_at(3, 41, 0);
    region_base[4] = line_at(3, 42, 0);
    region_base[8] = line_at(1, 43, 0);
    for (int c = 2; c <= 8; c++) begin
      if (c > 4 && c < 8) continue;
      read_mode[c] = GEN_STREAM;
      write_mode[c] = GEN_STREAM;
      region_lines[c] = 128;
      read_limit[c] = 8;
      write_limit[c] = 2;
      write_pct[c] = 30;
    end
    // The window after the first half frame holds two whole frames even at the longest
    // frame length.
    traffic_start = cycle;
    wait_cycles(FRAME_SLOTS * SLOT_CYCLES / 2 + 3 * LONGEST_FRAME_CYCLES);
    traffic_end = cycle;
    clients_off();
    drain();
    result = ref_model.shortfall(traffic_start + FRAME_SLOTS * SLOT_CYCLES / 2, traffic_end, 12, frames, worst_client,
                                 worst_grants, matched);
    $display("row_conflict: %0d complete frames, worst owner %0d with %0d lines; client 4 %0d lines, client 8 %0d lines",
             frames, worst_client, worst_grants, ref_model.grants_between(4, traffic_start, traffic_end),
             ref_model.grants_between(8, traffic_start, traffic_end));
    if (frames < 2) $error("row_conflict: only %0d complete frames", frames);
    if (result > 0) $error("row_conflict: owner %0d got %0d lines for %0d reserved slots", worst_client, worst_grants,
                           ref_model.reserved_slots(worst_client));
    if (ref_model.grants_between(4, traffic_start, traffic_end) < 2 * frames) begin
      $error("row_conflict: client 4 starved behind the owners of its bank");
    end
    owed_clients_first();
    trc_exact();
    deeper_entries();
    owner_behind_credit();
  endtask

  // OWED CLIENTS
  // Clients 13, 14, 15 and 11 own slots 0 to 3 alone, so after slot 3 each is owed until
  // its first grant of the frame. In each bank in turn, one of them must take the bank from
  // the target of client 12, a write without credit whose W beats are held back, and its
  // READ must come before that WRITE. At a frame start the owed client owns one of the next
  // slots, which also puts it first.
  task automatic owed_clients_first();
    int owed [4] = '{13, 14, 15, 11};
    for (int s = 0; s < 4; s++) reg_write(10'(s), {27'd0, 1'b1, 4'(owed[s])});
    wait_cycles(FRAME_SLOTS * SLOT_CYCLES + 50);
    for (int bank = 0; bank < BANKS; bank++) begin
      tmc_request request;
      longint read_column;
      longint write_column;
      request = make_request(1'b1, 12, address_of(bank, 500, 0));
      request.w_not_before = cycle + 100;
      directed_list[12].push_back(request);
      wait_cycles(16);
      add(1'b0, owed[bank], address_of(bank, 501, 0));
      wait_response_all();
      read_column = ref_model.column_of(owed[bank], 1'b0, line_of(address_of(bank, 501, 0)));
      write_column = ref_model.column_of(12, 1'b1, line_of(address_of(bank, 500, 0)));
      $display("row_conflict: bank %0d, owed READ at cycle %0d, WRITE of the earlier target at cycle %0d", bank, read_column,
               write_column);
      if (read_column < 0 || write_column < 0 || read_column > write_column) begin
        $error("row_conflict: owed client %0d waited in bank %0d behind a target that was neither owner nor owed", owed[bank], bank);
      end
    end
    for (int s = 0; s < 4; s++) reg_write(10'(s), register_default(10'(s)));
  endtask

  // OWNER WITHOUT THE BANK
  // Client 0 owns slots 4j and 4j+2, client 1 owns slots 4j+1 of the first half of the
  // frame, and the other slots are unreserved, so client 0 is a listed owner in every
  // slot. Client 1 keeps READs to bank 0 row 30 waiting, and client 0 asks for bank 0
  // row 31 again soon after each of its grants there. Client 0 must not take the bank
  // back from client 1 while client 1 has credit left, so client 1 gets its reserved
  // lines in every frame. Every window of one frame length is counted, which covers the
  // frames whatever their alignment.
  localparam int HOLDER = 1;
  localparam int LISTED = 0;

  task automatic owner_behind_credit();
    longint first;
    longint last;
    int reserved;
    int fewest;
    int sent;
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      logic [31:0] entry;
      case (s % 4)
        0, 2: entry = {27'd0, 1'b1, 4'(LISTED)};
        1: entry = s < FRAME_SLOTS / 2 ? {27'd0, 1'b1, 4'(HOLDER)} : {28'd0, 4'(HOLDER)};
        default: entry = {28'd0, 4'(s % CLIENTS)};
      endcase
      if (entry != register_value(10'(s))) reg_write(10'(s), entry);
    end
    reserved = ref_model.reserved_slots(HOLDER);

    read_mode[HOLDER] = GEN_REGION;
    region_base[HOLDER] = line_at(0, 30, 0);
    region_lines[HOLDER] = 128;
    read_limit[HOLDER] = 4;
    read_pct[HOLDER] = 100;
    read_limit[LISTED] = 6;
    traffic_hold = 1'b0;

    // Client 0 alternates READs to bank 0 with row hits in bank 1. Its bank 1 READ is its
    // oldest entry from the grant of a bank 0 READ to its own grant one slot later, which
    // frees bank 0 for client 1, and the next bank 0 READ then asks for the bank again
    // before client 1 can be granted.
    sent = 0;
    first = cycle + 400;
    last = first + 5 * FRAME_SLOTS * SLOT_CYCLES;
    while (cycle < last) begin
      while (directed_list[LISTED].size() < 4) begin
        add(1'b0, LISTED, address_of(0, 31, 7'(sent)));
        add(1'b0, LISTED, address_of(1, 31, 7'(sent)));
        sent++;
      end
      @(posedge clk);
    end
    clients_off();
    directed_list[LISTED].delete();
    drain(8000);

    fewest = ref_model.fewest_in_window(HOLDER, first, last, FRAME_SLOTS * SLOT_CYCLES);
    $display("row_conflict: client %0d got at least %0d lines in every frame-long window for %0d reserved slots, client %0d %0d lines",
             HOLDER, fewest, reserved, LISTED, ref_model.grants_between(LISTED, first, last));
    if (fewest < reserved) begin
      $error("row_conflict: client %0d got %0d lines in one frame for %0d reserved slots, behind a listed owner on its bank",
             HOLDER, fewest, reserved);
    end
  endtask

  // tRC EXACTLY
  // With tRC well above tRAS + tRP, a row change in an otherwise idle bank must open the new
  // row exactly tRC after the old one. Earlier breaks tRC, and later costs the idle latency.
  localparam int LONG_TRC = 20;

  task automatic trc_exact();
    int samples;
    reg_write(REG_TRC, LONG_TRC);
    samples = 0;
    for (int k = 0; k < 12 && samples < 4; k++) begin
      int bank;
      int row;
      longint refresh_before;
      longint first;
      longint second;
      bank = k % 4;
      row = 700 + 2 * k;
      refresh_before = last_refresh_cycle;
      add(1'b0, 6, address_of(bank, row, 0));
      add(1'b0, 6, address_of(bank, row + 1, 0));
      wait_response_all();
      wait_cycles(5 + k);
      if (last_refresh_cycle != refresh_before) continue;
      if (!act_cycle.exists({2'(bank), 14'(row)}) || !act_cycle.exists({2'(bank), 14'(row + 1)})) begin
        $error("row_conflict: no ACT seen for rows %0d and %0d of bank %0d", row, row + 1, bank);
        continue;
      end
      first = act_cycle[{2'(bank), 14'(row)}];
      second = act_cycle[{2'(bank), 14'(row + 1)}];
      $display("row_conflict: bank %0d opened row %0d at cycle %0d and row %0d at cycle %0d", bank, row, first, row + 1, second);
      if (second - first != LONG_TRC) begin
        $error("row_conflict: bank %0d opened its next row %0d cycles after the last, tRC is %0d", bank, second - first, LONG_TRC);
      end
      samples++;
    end
    if (samples < 4) $error("row_conflict: only %0d row changes without a refresh", samples);
    reg_write(REG_TRC, DEFAULT_TRC);
  endtask

  // DEEPER ENTRIES
  // A refresh with a long tRFC keeps every bank closed while the heads fill, so second
  // entries become targets. In bank 0 the second entry of client 9 comes first and that
  // of client 10 later, and the bank must open client 9's row first. In a bank that
  // changes each round the second entry of client 12 comes first and the oldest entry
  // of client 13 later, and the bank must open client 13's row first. The later
  // arrivals move by a cycle each round, so the ACT meets them at four offsets.
  localparam int LONG_TRFC = 48;
  localparam int DEEP_ROUNDS = 4;

  function automatic bit opened_first(int bank, int first_row, int second_row, longint since);
    logic [15:0] first;
    logic [15:0] second;
    first = {2'(bank), 14'(first_row)};
    second = {2'(bank), 14'(second_row)};
    if (!first_act_cycle.exists(first) || !first_act_cycle.exists(second) || first_act_cycle[first] < since ||
        first_act_cycle[second] < since) begin
      $error("row_conflict: no ACT seen for rows %0d and %0d of bank %0d", first_row, second_row, bank);
      return 1'b0;
    end
    $display("row_conflict: bank %0d first opened row %0d at cycle %0d and row %0d at cycle %0d", bank, first_row,
             first_act_cycle[first], second_row, first_act_cycle[second]);
    return first_act_cycle[first] < first_act_cycle[second];
  endfunction

  task automatic deeper_entries();
    reg_write(REG_TRFC, LONG_TRFC);
    for (int round = 0; round < DEEP_ROUNDS; round++) begin
      longint refresh_before;
      longint start;
      int waited;
      int row;
      int bank;
      int oldest_bank;
      row = 800 + 8 * round;
      bank = 1 + round % 3;
      oldest_bank = 1 + (round + 1) % 3;

      // wait for a PRECHARGE ALL
      refresh_before = last_refresh_cycle;
      waited = 0;
      while (last_refresh_cycle == refresh_before) begin
        @(posedge clk);
        waited++;
        if (waited > 2 * DEFAULT_TREFI) begin
          $error("row_conflict: no refresh within %0d cycles", waited);
          break;
        end
      end
      start = cycle;

      // second entries, then a later second entry and a later oldest entry
      add(1'b0, 9, address_of(oldest_bank, row, 0), start);
      add(1'b0, 9, address_of(0, row + 1, 0), start);
      add(1'b0, 12, address_of(oldest_bank, row, 1), start);
      add(1'b0, 12, address_of(bank, row + 1, 1), start);
      add(1'b0, 10, address_of(oldest_bank, row, 2), start + 16 + round);
      add(1'b0, 10, address_of(0, row + 2, 2), start + 16 + round);
      add(1'b0, 13, address_of(bank, row + 3, 3), start + 16 + round);
      wait_response_all();

      if (!opened_first(0, row + 1, row + 2, start)) begin
        $error("row_conflict: bank 0 left the second entry of client 9 for a later one of client 10");
      end
      if (!opened_first(bank, row + 3, row + 1, start)) begin
        $error("row_conflict: bank %0d kept the second entry of client 12 while the oldest entry of client 13 waited", bank);
      end
    end
    reg_write(REG_TRFC, DEFAULT_TRFC);
  endtask

  // RESETS
  task automatic core_reset_pulse(int cycles, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    rst_n = 1'b0;
    master_reset();
    forget_registers();
    check_core_reset_outputs();
    #(cycles * period_ns - 0.2);
    rst_n = 1'b1;
  endtask

  // Mixed traffic on the same few rows for every client, so reads see other clients' writes and
  // banks change rows often.
  task automatic common_traffic(int clients);
    for (int c = 0; c < clients; c++) begin
      read_mode[c] = GEN_FEW_ROWS;
      write_mode[c] = GEN_FEW_ROWS;
      read_limit[c] = 6;
      write_limit[c] = 2;
      read_pct[c] = 50;
      write_pct[c] = 50;
    end
  endtask

  task automatic run_core_reset();
    logic [31:0] value;
    bit status;
    common_traffic(6);
    traffic_hold = 1'b0;
    reg_write(REG_RATE + 10'd5, 2000);
    reg_write(10'h07, 32'h15);
    wait_cycles(400 + $urandom_range(800, 0));

    // minimum reset from a random point, an AXI read waiting in the first cycle after it
    @(posedge clk);
    #(1.0 + real'($urandom_range(90, 0)) * period_ns / 100.0);
    rst_n = 1'b0;
    master_reset();
    forget_registers();
    add(1'b0, 0, address_of(0, 60, 3));
    check_core_reset_outputs();
    #(4 * period_ns - 0.2);
    rst_n = 1'b1;
    master_in_reset = 1'b0;
    wait_init();
    wait_cycles(300);
    reg_check(REG_RATE + 10'd5, DEFAULT_RATE);
    reg_check(10'h07, 32'h07);

    // reset right behind a WRITE on the pins, so its data never leaves
    begin
      int waited;
      waited = 0;
      while (!(last_column_write && last_column_cycle == cycle)) begin
        @(posedge clk);
        waited++;
        if (waited > 2000) $error("core_reset: no WRITE seen to reset behind");
      end
    end
    core_reset_pulse(4, period_ns * 0.4);
    master_in_reset = 1'b0;
    wait_init();
    wait_cycles(300);

    // a long reset: the ring node must answer core registers with an error meanwhile
    @(posedge clk);
    #(period_ns / 2.0);
    rst_n = 1'b0;
    master_reset();
    forget_registers();
    check_core_reset_outputs();
    wait_ring_cycles(3);
    ring_access(1'b0, REG_STATUS, 32'h0, value, status);
    if (!status) $error("core_reset: ring read during core reset answered without error (data %h)", value);
    ring_access(1'b1, REG_RATE + 10'd2, 32'd77, value, status);
    if (!status) $error("core_reset: ring write during core reset answered without error");
    rst_n = 1'b1;
    master_in_reset = 1'b0;
    // a ring access in the first ring cycle after the reset ends
    ring_access(1'b0, REG_STATUS, 32'h0, value, status);
    if (!status && value[31:1] != 0) $error("core_reset: status register reads %h", value);
    wait_init();
    reg_check(REG_RATE + 10'd2, DEFAULT_RATE);
    reg_check(REG_STATUS, 32'h1);
    wait_cycles(600);
    clients_off();
  endtask

  // RING RESET
  task automatic ring_reset_pulse(real offset_ns);
    #(offset_ns);
    ring_rst_n = 1'b0;
    check_ring_reset_outputs();
    #(4 * 40.0 - 0.2);
    ring_rst_n = 1'b1;
  endtask

  task automatic register_sweep();
    logic [31:0] value;
    // reset values
    for (int s = 0; s < FRAME_SLOTS; s += 37) reg_check(10'(s), register_default(10'(s)));
    reg_check(10'hFF, register_default(10'hFF));
    for (int c = 0; c < CLIENTS; c += 5) begin
      reg_check(REG_RATE + 10'(c), DEFAULT_RATE);
      reg_check(REG_BURST + 10'(c), DEFAULT_BURST);
      reg_check(REG_CREDIT + 10'(c), 32'h0);
    end
    reg_check(REG_LEVEL + 10'd14, DEFAULT_BURST * LEVEL_ONE_LINE);
    for (int a = REG_TRCD; a <= REG_TREFI; a++) reg_check(10'(a), register_default(10'(a)));
    reg_check(REG_STATUS, 32'h1);
    reg_check(REG_ECC_CORRECTED, 32'h0);
    reg_check(REG_ECC_UNCORRECTABLE, 32'h0);
    reg_check(REG_QUEUE_PARITY, 32'h0);
    // unmapped and read-only addresses
    reg_check(10'h12F, 32'h0);
    reg_check(10'h200, 32'h0);
    reg_check(10'h3FF, 32'h0);
    reg_write(10'h3FF, 32'hDEAD_BEEF);
    reg_check(10'h3FF, 32'h0);
    reg_write(REG_STATUS, 32'h0);
    reg_check(REG_STATUS, 32'h1);
    reg_write(REG_CREDIT + 10'd3, 32'h55);
    reg_check(REG_CREDIT + 10'd3, 32'h0);
    // field widths
    reg_write(10'h5A, 32'hFFFF_FFEB);
    reg_check(10'h5A, 32'h0B);
    reg_check(10'h4A, register_default(10'h4A));
    reg_write(10'h5A, 32'h0000_0010);
    reg_check(10'h5A, 32'h10);
    reg_write(REG_RATE + 10'd9, 32'hFFFF_F3FF);
    reg_check(REG_RATE + 10'd9, 32'h3FF);
    reg_write(REG_BURST + 10'd9, 32'hFFFF_FF06);
    reg_check(REG_BURST + 10'd9, 32'h06);
    reg_write(REG_RATE + 10'd9, DEFAULT_RATE);
    reg_write(REG_BURST + 10'd9, DEFAULT_BURST);
    // a tREFI written below the cycles that the refresh interval has already counted ends
    // that interval at once: the interval first runs past 1,000 cycles under the largest
    // tREFI, then the writes below set 400
    reg_write(REG_TREFI, 32'h0000_FFFF);
    wait_cycles(1000);
    // slower SDRAM timing, kept for the traffic that follows; tRC is above tRAS + tRP, so it
    // decides every row change in a bank
    reg_write(REG_TRCD, 32'hFFFF_FFF3);
    reg_write(REG_TRP, 32'hFFFF_FFF3);
    reg_write(REG_TRAS, 32'hFFFF_FFF7);
    reg_write(REG_TRC, 32'hFFFF_FFF0);
    reg_write(REG_TWR, 32'hFFFF_FFF7);
    reg_write(REG_TRFC, 32'hFFFF_FFC9);
    reg_write(REG_TMRD, 32'hFFFF_FFF2);
    reg_write(REG_TREFI, 32'hFFFF_0190);
    for (int a = REG_TRCD; a <= REG_TREFI; a++) reg_check(10'(a), register_value(10'(a)));
    reg_read(REG_LEVEL + 10'd0, value);

    // every frame-table slot written and read back; the owner is s[3:0] ^ s[7:4], so two
    // slots whose numbers differ in one bit never hold the same value
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      logic [31:0] pattern;
      pattern = {28'd0, 4'(s) ^ 4'(s >> 4)};
      if (pattern != register_value(10'(s))) reg_write(10'(s), pattern);
    end
    for (int s = 0; s < FRAME_SLOTS; s++) reg_check(10'(s), register_value(10'(s)));
  endtask

  // Packets for other nodes and responses pass through unchanged and in order, also
  // behind a request this node takes.
  task automatic ring_forwarding();
    ring_packet_t packets [$];
    ring_packet_t packet;
    ring_packet_t own;
    int own_seen;
    int total;
    bit got;
    own.header = ring_header(RING_READ, RING_NODE, REG_TREFI);
    own.data = 32'h0;
    packets.push_back('{ring_header(RING_READ, 3'd2, 10'h130), 32'h0});
    packets.push_back('{ring_header(RING_WRITE, 3'd0, 10'h101), 32'hCAFE_0001});
    packets.push_back('{ring_header(RING_READ_RESPONSE, RING_NODE, 10'h120), 32'h0000_0002});
    packets.push_back('{ring_header(RING_WRITE_RESPONSE, 3'd7, 10'h3FF, 1'b1), 32'h0});
    packets.push_back('{ring_header(RING_WRITE, 3'd5, 10'h005), 32'h8765_4321});
    while (ring_words.size() > 0) @(posedge ring_clk);
    wait_ring_cycles(20);
    // back to back: two own requests, so that the node is busy for the second, then the others
    ring_send(own);
    ring_send(own);
    foreach (packets[k]) ring_send(packets[k]);
    own_seen = 0;
    total = packets.size() + 2;
    for (int k = 0; k < total; k++) begin
      ring_receive(packet, got);
      if (packet.header == own.header) begin
        own_seen++;
        continue;
      end
      if (packet.header[15:14] == RING_READ_RESPONSE && packet.header[12:0] == own.header[12:0]) begin
        if (packet.data != register_value(REG_TREFI) || packet.header[13]) $error("ring: response %h %h to the own read", packet.header, packet.data);
        continue;
      end
      if (packets.size() == 0 || packet != packets[0]) begin
        $error("[ring cycle %0d] forwarded packet %h %h out of order or changed", ring_cycle, packet.header, packet.data);
      end
      void'(packets.pop_front());
    end
    if (packets.size() != 0) $error("ring: %0d forwarded packets lost", packets.size());
    if (own_seen != 1) $error("ring: the own request sent to a busy node came back %0d times", own_seen);
    wait_ring_cycles(40);
    if (ring_received.size() != 0) $error("ring: unexpected packet %h", ring_received[0].header);
    // a lone forwarded packet takes three ring cycles from ring_in to ring_out
    ring_send('{ring_header(RING_READ, 3'd4, 10'h011), 32'h0});
    ring_receive(packet, got);
    if (ring_rx_start - ring_tx_start != 4) begin
      $error("ring: forwarded word out %0d ring cycles after it was on ring_in, expected 3", ring_rx_start - ring_tx_start - 1);
    end
  endtask

  task automatic run_ring_reset();
    logic [31:0] value;
    logic [31:0] old_value;
    bit status;
    register_sweep();
    ring_forwarding();
    common_traffic(4);
    old_value = register_value(10'h5A);
    // a ring reset in each ring cycle of one access, then an access straight after it
    for (int k = 0; k < 22; k++) begin
      ring_packet_t request;
      logic [31:0] written;
      written = {27'd0, 1'b1, 4'(k % 16)};
      request.header = ring_header(RING_WRITE, RING_NODE, 10'h5A);
      request.data = written;
      while (ring_words.size() > 0) @(posedge ring_clk);
      @(posedge ring_clk);
      table_write_started(10'h5A);
      ring_send(request);
      repeat (k) @(posedge ring_clk);
      ring_reset_pulse(9.0 + real'(k % 5) * 6.0);
      ring_received.delete();
      ring_access(1'b0, 10'h5A, 32'h0, value, status, 1'b1);
      if (status) $error("ring_reset: read after ring reset answered with error");
      if (value != old_value && value != written) begin
        $error("ring_reset: slot 0x5A reads %h after a ring reset %0d cycles into the write of %h (before %h)", value, k,
               written, old_value);
      end
      old_value = value;
      note_register(10'h5A, value);
      reg_check(10'h4A, register_value(10'h4A));
      reg_check(10'h5B, register_value(10'h5B));
      reg_check(10'h1A, register_value(10'h1A));
    end
    // ring reset with no access: configuration and traffic carry on
    ring_reset_pulse(11.0);
    ring_access(1'b0, REG_TREFI, 32'h0, value, status, 1'b1);
    if (status || value != register_value(REG_TREFI)) $error("ring_reset: tREFI reads %h status %0d after a ring reset", value, status);
    reg_check(10'h5A, register_value(10'h5A));
    wait_cycles(300);
    clients_off();
    drain();
    for (int a = REG_TRCD; a <= REG_TREFI; a++) reg_write(10'(a), register_default(10'(a)));
  endtask

  // BOTH RESETS
  task automatic run_both_resets();
    logic [31:0] value;
    bit status;
    common_traffic(6);
    reg_write(REG_RATE + 10'd3, 500);
    reg_write(10'h07, 32'h13);
    reg_write(REG_TREFI, 500);
    wait_cycles(300 + $urandom_range(600, 0));
    // a ring access under way when both resets hit
    begin
      ring_packet_t request;
      request.header = ring_header(RING_WRITE, RING_NODE, REG_RATE + 10'd4);
      request.data = 32'd900;
      ring_send(request);
    end
    wait_ring_cycles($urandom_range(8, 1));
    #(1.0 + real'($urandom_range(30, 0)));
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    master_reset();
    forget_registers();
    check_core_reset_outputs();
    if (ring_out_valid) $error("ring_out_valid high right after the assertion of ring_rst_n");
    fork
      begin
        #(4 * period_ns - 0.2);
        rst_n = 1'b1;
        master_in_reset = 1'b0;
      end
      begin
        #(4 * 40.0 - 0.2);
        ring_rst_n = 1'b1;
      end
    join
    // the access that the reset cut is lost
    ring_received.delete();
    add(1'b0, 1, address_of(1, 61, 2));
    ring_access(1'b0, REG_STATUS, 32'h0, value, status, 1'b1);
    if (status && value != 0) $error("both_resets: error response carries data");
    wait_init();
    wait_cycles(10);
    reg_check(REG_RATE + 10'd3, DEFAULT_RATE);
    reg_check(REG_RATE + 10'd4, DEFAULT_RATE);
    reg_check(10'h07, 32'h07);
    reg_check(REG_TREFI, DEFAULT_TREFI);
    reg_check(REG_STATUS, 32'h1);
    wait_cycles(1200);
    clients_off();
  endtask

  // OWNER SLOTS
  // The slot grid is followed from the pins. Phase 0 of slot 0 is the second cycle after
  // rst_n is seen high, a slot lasts four cycles, and a WRITE six cycles after a READ in
  // phase 0 marks a slot that began with two extension cycles. Reserved slots are judged
  // at the end of the run, when every column command has its client. An owner that was
  // ready and in budget must have won its slot, and every other loss is counted under
  // its first reason.
  localparam int LOSS_NO_ENTRY = 0;
  localparam int LOSS_BUDGET = 1;
  localparam int LOSS_BANK = 2;
  localparam int LOSS_REFRESH = 3;
  localparam int LOSS_TURNAROUND = 4;
  localparam int LOSS_OTHER = 5;
  localparam int LOSS_HELD = 6;
  localparam int OWNER_READY = 7;

  // An entry reaches its client's head two cycles after its handshake, and a write's
  // line-complete flag follows its last W handshake by the same two cycles.
  localparam int HEAD_DELAY = 2;
  localparam int LINE_DELAY = 2;

  typedef struct packed {
    logic [3:0] command;
    logic [1:0] bank;
    logic [13:0] addr;
    logic [3:0] trcd;
    logic [3:0] trp;
    logic [4:0] trc;
    logic [5:0] trfc;
    logic [3:0] tmrd;
    logic in_reset;
    logic init_done;
  } pin_record_t;

  typedef struct {
    longint phase0;
    longint column;                              // phase 0 of the next slot
    int number;
    int owner;
    int epoch;
    int next_owner;                              // -1 for an unreserved next slot
    bit settled;                                 // no frame-table write near its prefetch
  } slot_record_t;

  typedef int client_count_t [CLIENTS];

  typedef struct {
    longint cycle;
    int client;
    int rate_low;
    int rate_high;
    int burst_low;
    int burst_high;
    bit restart;
  } bucket_event_t;

  pin_record_t pin_history [$];                  // indexed by cycle
  slot_record_t owner_records [$];
  client_count_t owner_slots_after [$];          // per owner record, own reserved slots later in the frame
  longint frame_phase0 [$];
  int frame_epoch [$];
  client_count_t frame_credit [$];
  bit frame_settled [$];
  bucket_event_t bucket_events [$];
  longint table_busy_from [FRAME_SLOTS];
  longint table_busy_until [FRAME_SLOTS];
  longint grid_phase0 = -1;
  int grid_slot = 0;
  bit last_rst_n = 1'b0;

  // Counts over the whole run (0) and over a run's own window (1).
  int owner_slots_judged [2] = '{0, 0};
  int owner_slots_won [2] = '{0, 0};
  int owner_losses [2][7] = '{'{0, 0, 0, 0, 0, 0, 0}, '{0, 0, 0, 0, 0, 0, 0}};
  int owner_ready_lost = 0;
  longint owner_window_first = -1;
  longint owner_window_last = -1;

  initial begin
    for (int s = 0; s < FRAME_SLOTS; s++) begin
      table_busy_from[s] = -1;
      table_busy_until[s] = -1;
    end
  end

  function automatic void table_write_started(int slot);
    table_busy_from[slot] = cycle;
    table_busy_until[slot] = longint'(1) << 60;
  endfunction

  function automatic void table_write_settled(int slot);
    table_busy_until[slot] = cycle;
  endfunction

  // A rate or burst write runs on either value until its response.
  function automatic void bucket_event(int client, int rate_a, int rate_b, int burst_a, int burst_b, bit restart);
    bucket_event_t item;
    item.cycle = cycle;
    item.client = client;
    item.rate_low = rate_a < rate_b ? rate_a : rate_b;
    item.rate_high = rate_a < rate_b ? rate_b : rate_a;
    item.burst_low = burst_a < burst_b ? burst_a : burst_b;
    item.burst_high = burst_a < burst_b ? burst_b : burst_a;
    item.restart = restart;
    bucket_events.push_back(item);
  endfunction

  task automatic follow_slots();
    pin_record_t record;
    record.command = {phy_cs_n, phy_ras_n, phy_cas_n, phy_we_n};
    record.bank = phy_ba;
    record.addr = phy_addr;
    record.trcd = 4'(sdram.trcd);
    record.trp = 4'(sdram.trp);
    record.trc = 5'(sdram.trc);
    record.trfc = 6'(sdram.trfc);
    record.tmrd = 4'(sdram.tmrd);
    record.in_reset = !rst_n;
    record.init_done = sdram.mode_set && sdram.init_step == 0 && !sdram.in_reset;
    while (pin_history.size() < cycle) pin_history.push_back('0);
    pin_history.push_back(record);

    if (!rst_n) begin
      grid_phase0 = -1;
    end else if (!last_rst_n) begin
      grid_phase0 = cycle + 2;
      grid_slot = 0;
      for (int c = 0; c < CLIENTS; c++) bucket_event(c, DEFAULT_RATE, DEFAULT_RATE, DEFAULT_BURST, DEFAULT_BURST, 1'b1);
    end
    last_rst_n = rst_n;

    while (grid_phase0 >= 0 && cycle >= grid_phase0 + 6) begin
      longint next;
      int s;
      next = (pin_history[grid_phase0].command == CMD_READ && pin_history[grid_phase0 + 6].command == CMD_WRITE) ?
             grid_phase0 + 6 : grid_phase0 + 4;
      s = grid_slot;

      // credit load at the frame start
      if (s == 0) begin
        client_count_t load;
        bit settled;
        settled = 1'b1;
        for (int t = 0; t < FRAME_SLOTS; t++) begin
          if (table_busy_from[t] >= 0 && grid_phase0 >= table_busy_from[t] - 8 && grid_phase0 <= table_busy_until[t] + 48) begin
            settled = 1'b0;
          end
        end
        for (int c = 0; c < CLIENTS; c++) load[c] = ref_model.reserved_slots(c);
        frame_phase0.push_back(grid_phase0);
        frame_epoch.push_back(ref_model.epoch);
        frame_credit.push_back(load);
        frame_settled.push_back(settled);
      end

      if (ref_model.slot_reserved[s]) begin
        slot_record_t slot;
        client_count_t after;
        slot.phase0 = grid_phase0;
        slot.column = next;
        slot.number = s;
        slot.owner = int'(ref_model.slot_owner[s]);
        slot.epoch = ref_model.epoch;
        slot.next_owner = ref_model.slot_reserved[(s + 1) % FRAME_SLOTS] ? int'(ref_model.slot_owner[(s + 1) % FRAME_SLOTS]) : -1;
        slot.settled = !(table_busy_from[s] >= 0 && grid_phase0 >= table_busy_from[s] - 8 &&
                         grid_phase0 <= table_busy_until[s] + 48);
        for (int c = 0; c < CLIENTS; c++) after[c] = 0;
        for (int t = s + 1; t < FRAME_SLOTS; t++) begin
          if (ref_model.slot_reserved[t]) after[int'(ref_model.slot_owner[t])]++;
        end
        owner_records.push_back(slot);
        owner_slots_after.push_back(after);
      end
      grid_phase0 = next;
      grid_slot = (grid_slot + 1) % FRAME_SLOTS;
    end
  endtask

  // Oldest head entry of a client in the eligibility cycle, as far as the AXI ports show it.
  // Gives the entry, or null with the reason why none counts.
  function automatic tmc_request oldest_entry(int client, int epoch, longint phase0, output int reason, input bit need_line = 1'b1);
    tmc_request oldest;
    longint sample;
    sample = phase0 + 1;
    oldest = null;
    reason = OWNER_READY;
    foreach (ref_model.accepted[client][k]) begin
      tmc_request request;
      bit present;
      request = ref_model.accepted[client][k];
      if (request.epoch != epoch || request.accept_cycle + HEAD_DELAY > sample) continue;
      if (request.malformed) present = request.response_cycle < 0 || request.response_cycle > sample;
      else present = request.column_cycle < 0 || request.column_cycle > phase0;
      if (present && (oldest == null || request.accept_cycle < oldest.accept_cycle)) oldest = request;
    end
    if (oldest == null || oldest.malformed) begin
      reason = LOSS_NO_ENTRY;
      return null;
    end
    if (need_line && oldest.write && oldest.ready_cycle + LINE_DELAY > sample) begin
      reason = LOSS_NO_ENTRY;
      return null;
    end

    // a read and a write close together may enter the queue in either order
    foreach (ref_model.accepted[client][k]) begin
      tmc_request request;
      longint queued_by;
      request = ref_model.accepted[client][k];
      queued_by = oldest.write ? oldest.ready_cycle : oldest.accept_cycle;
      if (request.epoch != epoch || request.write == oldest.write || request.malformed) continue;
      if (request.accept_cycle + HEAD_DELAY > sample) continue;
      if (request.column_cycle >= 0 && request.column_cycle <= phase0) continue;
      if (request.accept_cycle >= oldest.accept_cycle - 3 && request.accept_cycle <= queued_by + 3) begin
        reason = LOSS_OTHER;
        return null;
      end
    end
    return oldest;
  endfunction

  function automatic void judge_owner_slots();
    int column_client [longint];
    int debit_client [longint];
    int freed_at [longint];
    longint refresh_start [$];
    longint refresh_end [$];
    int verdict [$];
    tmc_request entry [$];
    int budget_state [$];                        // 1 in budget, 0 out, 2 not known
    bit lines_short [$];
    int bank_state [$];                          // 1 ready, 0 not
    bit bank_closed [$];                         // closed, with an ACT legal in phase 2, else open with the row
    tmc_request holder [$];
    client_count_t credit_at [$];
    bit credit_known [$];
    client_count_t budget_all [$];
    client_count_t credit_now;
    longint grant_cycles [$];
    int grant_clients [$];
    int frame;
    int next_grant;
    bit bank_open [BANKS];
    logic [13:0] bank_row [BANKS];
    longint last_act [BANKS];
    longint last_pre [BANKS];
    longint last_ref;
    longint last_mrs;
    longint level_low [CLIENTS];
    longint level_high [CLIENTS];
    int rate_low [CLIENTS];
    int rate_high [CLIENTS];
    int burst_low [CLIENTS];
    int burst_high [CLIENTS];
    longint hold_until;
    int read_lines;
    int next_event;
    int next_budget;
    int next_bank;
    int tally;
    string failures [$];

    // columns and their grants
    foreach (ref_model.column_cycles[i]) begin
      longint grant;
      column_client[ref_model.column_cycles[i]] = ref_model.column_clients[i];
      grant = ref_model.column_cycles[i] - 1;
      if (i > 0 && ref_model.column_writes[i] && !ref_model.column_writes[i-1] &&
          ref_model.column_cycles[i] - ref_model.column_cycles[i-1] == 6) begin
        grant = ref_model.column_cycles[i] - 3;
      end
      if (ref_model.column_clients[i] >= 0) debit_client[grant] = ref_model.column_clients[i];
    end
    for (int c = 0; c < CLIENTS; c++) begin
      foreach (ref_model.accepted[c][k]) begin
        tmc_request request;
        request = ref_model.accepted[c][k];
        if (!request.write && !request.malformed && request.response_cycle >= 0) begin
          if (!freed_at.exists(request.response_cycle)) freed_at[request.response_cycle] = 0;
          freed_at[request.response_cycle]++;
        end
      end
    end

    // refresh sequences, from PRECHARGE ALL to the end of tRFC after its REF
    for (int t = 1; t < pin_history.size(); t++) begin
      if (pin_history[t].command == CMD_PRE && pin_history[t].addr[10]) begin
        refresh_start.push_back(t);
        refresh_end.push_back(t + 40);
      end else if (pin_history[t].command == CMD_REF && refresh_end.size() > 0) begin
        refresh_end[refresh_end.size()-1] = t + longint'(pin_history[t].trfc);
      end
    end

    // head entries
    foreach (owner_records[k]) begin
      int reason;
      client_count_t unknown;
      entry.push_back(oldest_entry(owner_records[k].owner, owner_records[k].epoch, owner_records[k].phase0, reason));
      verdict.push_back(reason);
      budget_state.push_back(2);
      lines_short.push_back(1'b0);
      bank_state.push_back(0);
      bank_closed.push_back(1'b0);
      holder.push_back(null);
      for (int c = 0; c < CLIENTS; c++) unknown[c] = 2;
      budget_all.push_back(unknown);
    end

    // credits in each reserved slot, from the load at the frame start and the grants before the slot
    foreach (debit_client[t]) begin
      grant_cycles.push_back(t);
      grant_clients.push_back(debit_client[t]);
    end
    frame = -1;
    next_grant = 0;
    foreach (owner_records[k]) begin
      while (frame + 1 < frame_phase0.size() && frame_phase0[frame + 1] <= owner_records[k].phase0) begin
        frame++;
        while (next_grant < grant_cycles.size() && grant_cycles[next_grant] < frame_phase0[frame]) next_grant++;
        credit_now = frame_credit[frame];
      end
      if (frame >= 0) begin
        while (next_grant < grant_cycles.size() && grant_cycles[next_grant] < owner_records[k].phase0) begin
          if (credit_now[grant_clients[next_grant]] > 0) credit_now[grant_clients[next_grant]]--;
          next_grant++;
        end
      end else begin
        for (int c = 0; c < CLIENTS; c++) credit_now[c] = 0;
      end
      credit_at.push_back(credit_now);
      credit_known.push_back(frame >= 0 && frame_settled[frame] && frame_epoch[frame] == owner_records[k].epoch);
    end

    // replay of the pins, the buckets and the read-buffer lines
    for (int b = 0; b < BANKS; b++) begin
      bank_open[b] = 1'b0;
      bank_row[b] = '0;
      last_act[b] = -1000;
      last_pre[b] = -1000;
    end
    last_ref = -1000;
    last_mrs = -1000;
    for (int c = 0; c < CLIENTS; c++) begin
      level_low[c] = 0;
      level_high[c] = 0;
      rate_low[c] = DEFAULT_RATE;
      rate_high[c] = DEFAULT_RATE;
      burst_low[c] = DEFAULT_BURST;
      burst_high[c] = DEFAULT_BURST;
    end
    hold_until = 0;
    read_lines = 0;
    next_event = 0;
    next_budget = 0;
    next_bank = 0;
    for (longint t = 1; t < pin_history.size(); t++) begin
      pin_record_t pins;
      pins = pin_history[t];
      if (pins.in_reset) begin
        hold_until = t + 3;
        read_lines = 0;
      end
      while (next_event < bucket_events.size() && bucket_events[next_event].cycle <= t) begin
        bucket_event_t item;
        item = bucket_events[next_event];
        rate_low[item.client] = item.rate_low;
        rate_high[item.client] = item.rate_high;
        burst_low[item.client] = item.burst_low == 0 ? 1 : item.burst_low;
        burst_high[item.client] = item.burst_high == 0 ? 1 : item.burst_high;
        next_event++;
      end
      if (freed_at.exists(t - 1)) read_lines -= freed_at[t - 1];

      // eligibility cycle, phase 1
      while (next_budget < owner_records.size() && owner_records[next_budget].phase0 + 1 <= t) begin
        if (owner_records[next_budget].phase0 + 1 == t && entry[next_budget] != null) begin
          int c;
          c = owner_records[next_budget].owner;
          if (level_low[c] + 2 * rate_low[c] >= LEVEL_ONE_LINE) budget_state[next_budget] = 1;
          else if (level_high[c] + 2 * rate_high[c] < LEVEL_ONE_LINE) budget_state[next_budget] = 0;
          lines_short[next_budget] = !entry[next_budget].write && read_lines >= 60;
          for (int u = 0; u < CLIENTS; u++) begin
            if (level_low[u] + 2 * rate_low[u] >= LEVEL_ONE_LINE) budget_all[next_budget][u] = 1;
            else if (level_high[u] + 2 * rate_high[u] < LEVEL_ONE_LINE) budget_all[next_budget][u] = 0;
          end
        end
        next_budget++;
      end

      // bank state before and after the command of phase 2
      while (next_bank < owner_records.size() && owner_records[next_bank].phase0 + 2 < t) next_bank++;
      for (int k = next_bank; k < owner_records.size() && owner_records[k].phase0 + 2 == t; k++) begin
        if (entry[k] != null) begin
          int b;
          logic [13:0] row;
          b = int'(bank_of_line(entry[k].line));
          row = row_of_line(entry[k].line);
          if (bank_open[b] && bank_row[b] == row && last_act[b] + longint'(pins.trcd) <= owner_records[k].phase0 + 4) begin
            bank_state[k] = 1;
          end
          if (!bank_open[b] && t - last_pre[b] >= longint'(pins.trp) && t - last_act[b] >= longint'(pins.trc) &&
              t - last_ref >= longint'(pins.trfc) && t - last_mrs >= longint'(pins.tmrd) && pins.trcd <= 4'd2) begin
            bank_state[k] = 1;
            bank_closed[k] = 1'b1;
          end
        end
      end
      case (pins.command)
        CMD_ACT: begin
          bank_open[pins.bank] = 1'b1;
          bank_row[pins.bank] = pins.addr;
          last_act[pins.bank] = t;
        end
        CMD_PRE: begin
          for (int b = 0; b < BANKS; b++) begin
            if (pins.addr[10] || pins.bank == 2'(b)) begin
              bank_open[b] = 1'b0;
              last_pre[b] = t;
            end
          end
        end
        CMD_REF: last_ref = t;
        CMD_MRS: last_mrs = t;
        CMD_READ: read_lines++;
        default: ;
      endcase
      for (int k = next_bank; k < owner_records.size() && owner_records[k].phase0 + 2 == t; k++) begin
        if (entry[k] != null) begin
          int b;
          b = int'(bank_of_line(entry[k].line));
          if (pins.command == CMD_ACT && pins.bank == 2'(b) && bank_row[b] == row_of_line(entry[k].line) && pins.trcd <= 4'd2) begin
            bank_state[k] = 1;
          end
        end
      end

      // bucket levels for the next cycle
      for (int c = 0; c < CLIENTS; c++) begin
        bit debit;
        debit = debit_client.exists(t) && debit_client[t] == c;
        if (pins.in_reset || t < hold_until) begin
          level_low[c] = 0;
          level_high[c] = 0;
        end else begin
          level_low[c] = next_level(level_low[c], rate_low[c], burst_low[c], debit);
          level_high[c] = next_level(level_high[c], rate_high[c], burst_high[c], debit);
        end
      end
    end

    // verdicts
    foreach (owner_records[k]) begin
      slot_record_t slot;
      bit skip;
      bit won;
      int reason;
      slot = owner_records[k];
      skip = slot.phase0 < 8 || slot.column + 8 >= pin_history.size() || !pin_history[slot.phase0 - 4].init_done;
      foreach (ref_model.reset_cycles[r]) begin
        if (ref_model.reset_cycles[r] >= slot.phase0 - 10 && ref_model.reset_cycles[r] <= slot.column + 80) skip = 1'b1;
      end
      if (skip) continue;
      tally = slot.phase0 >= owner_window_first && slot.phase0 <= owner_window_last ? 2 : 1;
      for (int w = 0; w < tally; w++) owner_slots_judged[w]++;
      won = column_client.exists(slot.column) && column_client[slot.column] == slot.owner;
      if ($test$plusargs("trace_owner_slots")) begin
        $display("owner slot %0d at cycle %0d: owner %0d won %0d entry %0d %s budget %0d bank %0d lines short %0d settled %0d",
                 slot.number, slot.phase0, slot.owner, won, verdict[k], entry[k] == null ? "none" : describe_entry(entry[k]),
                 budget_state[k], bank_state[k], lines_short[k], slot.settled);
      end
      if (won) begin
        for (int w = 0; w < tally; w++) owner_slots_won[w]++;
        continue;
      end
      reason = verdict[k];
      if (!slot.settled) reason = LOSS_OTHER;
      if (reason == OWNER_READY) begin
        foreach (refresh_start[r]) begin
          if (slot.phase0 + 1 >= refresh_start[r] - 16 && slot.phase0 + 1 <= refresh_end[r] + 2) reason = LOSS_REFRESH;
        end
      end
      if (reason == OWNER_READY && budget_state[k] != 1) reason = budget_state[k] == 0 ? LOSS_BUDGET : LOSS_OTHER;
      if (reason == OWNER_READY && lines_short[k]) reason = LOSS_OTHER;
      if (reason == OWNER_READY && bank_state[k] != 1) reason = LOSS_BANK;
      if (reason == OWNER_READY) begin
        holder[k] = next_target(slot, entry[k], bank_closed[k]);
        reason = bank_held(k, slot, entry[k], holder[k], bank_closed[k], credit_at[k], credit_known[k], budget_all[k]);
      end
      if (reason == OWNER_READY) begin
        string held_by;
        owner_ready_lost++;
        reason = entry[k].write && pin_history[slot.phase0].command == CMD_READ ? LOSS_TURNAROUND : LOSS_OTHER;
        held_by = "";
        if (holder[k] != null) begin
          held_by = $sformatf("; the bank's next row was for client %0d's %s, credit %0d, owner credit %0d",
                              holder[k].id, describe_entry(holder[k]), credit_at[k][holder[k].id], credit_at[k][slot.owner]);
        end
        if (failures.size() < 4) begin
          failures.push_back($sformatf("slot %0d (phase 0 at cycle %0d) lost by its owner %0d, ready with the %s; column at cycle %0d is %s%s",
                                       slot.number, slot.phase0, slot.owner, describe_entry(entry[k]), slot.column,
                                       column_client.exists(slot.column) ? $sformatf("client %0d's", column_client[slot.column]) : "missing",
                                       held_by));
        end
      end
      for (int w = 0; w < tally; w++) owner_losses[w][reason]++;
    end
    for (int w = 0; w < 2; w++) begin
      string span;
      if (w == 1 && owner_window_first < 0) break;
      span = "run";
      if (w == 1) span = $sformatf("cycles %0d to %0d", owner_window_first, owner_window_last);
      $display("owner slots (%s): %0d reserved slots judged, %0d won by their owner, lost with the owner not backlogged %0d, out of budget %0d, bank not ready %0d, bank held by another target %0d, refresh %0d, turnaround %0d, other %0d",
               span, owner_slots_judged[w], owner_slots_won[w], owner_losses[w][LOSS_NO_ENTRY], owner_losses[w][LOSS_BUDGET],
               owner_losses[w][LOSS_BANK], owner_losses[w][LOSS_HELD], owner_losses[w][LOSS_REFRESH],
               owner_losses[w][LOSS_TURNAROUND], owner_losses[w][LOSS_OTHER]);
    end
    foreach (failures[f]) $display("owner slots: %s", failures[f]);
    if (owner_ready_lost > 0) $error("owner slots: %0d reserved slots lost by a ready owner", owner_ready_lost);
  endfunction

  // BANK HELD BY ANOTHER TARGET
  // The entry that the bank's next row was opened for, when the pins show that the bank's
  // target needed another row at the eligibility sample. A closed bank must have its ACT in
  // phase 2, or in the first cycle after it that no other command takes. An open bank with
  // the owner's row must have its PRE next. Either command must be on the pins by phase 1
  // of the next slot, as it is then decided on the target of this slot's listed owners.
  function automatic tmc_request next_target(slot_record_t slot, tmc_request owner_entry, bit closed);
    int bank;
    longint act;
    tmc_request first;

    bank = int'(bank_of_line(owner_entry.line));
    act = -1;
    for (longint t = slot.phase0 + 2; t <= slot.column + 1 && t < pin_history.size(); t++) begin
      pin_record_t pins;
      pins = pin_history[t];
      if (pins.command == CMD_ACT && pins.bank == 2'(bank)) begin
        act = t;
        break;
      end
      if (closed && pins.command == CMD_NOP) return null;
      if (!closed && pins.command == CMD_PRE && (pins.addr[10] || pins.bank == 2'(bank))) begin
        if (pins.addr[10]) return null;
        closed = 1'b1;
        for (act = t + 1; act < pin_history.size(); act++) begin
          if (pin_history[act].command == CMD_ACT && pin_history[act].bank == 2'(bank)) break;
          if (pin_history[act].command == CMD_PRE && pin_history[act].addr[10]) return null;
        end
        break;
      end
    end
    if (!closed || act < 0 || act >= pin_history.size()) return null;

    // the first column in the bank after the ACT names the target
    first = null;
    for (int c = 0; c < CLIENTS; c++) begin
      foreach (ref_model.accepted[c][k]) begin
        tmc_request request;
        request = ref_model.accepted[c][k];
        if (request.epoch != slot.epoch || request.malformed || request.column_cycle <= act) continue;
        if (int'(bank_of_line(request.line)) != bank) continue;
        if (first == null || request.column_cycle < first.column_cycle) first = request;
      end
    end
    if (first == null || row_of_line(first.line) != pin_history[act].addr) return null;
    for (longint t = act + 1; t < first.column_cycle; t++) begin
      if (pin_history[t].command == CMD_PRE && (pin_history[t].addr[10] || pin_history[t].bank == 2'(bank))) return null;
    end
    return first;
  endfunction

  // The owner of the current slot takes a closed bank from a target without credit, and a
  // listed owner with credit takes an open one from a target without credit. An owed
  // client takes either from a target that is neither listed nor owed. A target kept the
  // bank only when none of these applied, and only as its client's oldest entry in budget.
  // An unsettled frame load or an unknown bucket leaves the loss undecided.
  function automatic int bank_held(int k, slot_record_t slot, tmc_request owner_entry, tmc_request held_entry, bit closed,
                                   client_count_t credit, bit known, client_count_t budget);
    tmc_request oldest;
    int reason;
    int target;
    bit target_owed;
    bit owed_waiting;
    bit undecided;

    if (held_entry == null || int'(held_entry.id) == slot.owner) return OWNER_READY;
    if (!closed && row_of_line(held_entry.line) == row_of_line(owner_entry.line)) return OWNER_READY;
    target = int'(held_entry.id);
    oldest = oldest_entry(target, slot.epoch, slot.phase0, reason, 1'b0);
    if (!known || reason == LOSS_OTHER || budget[target] == 2) return LOSS_OTHER;
    if (oldest != held_entry || budget[target] == 0) return OWNER_READY;
    if (credit[target] == 0 && (closed || credit[slot.owner] > 0)) return OWNER_READY;

    target_owed = credit[target] > owner_slots_after[k][target];
    if (target == slot.next_owner || target_owed) return LOSS_HELD;

    // an owed client in the bank would have replaced a target that is neither listed nor owed
    owed_waiting = 1'b0;
    undecided = 1'b0;
    for (int u = 0; u < CLIENTS; u++) begin
      tmc_request waiting;
      if (u == target || credit[u] <= owner_slots_after[k][u]) continue;
      waiting = u == slot.owner ? owner_entry : oldest_entry(u, slot.epoch, slot.phase0, reason, 1'b0);
      if (u != slot.owner && reason == LOSS_OTHER) undecided = 1'b1;
      if (waiting == null || bank_of_line(waiting.line) != bank_of_line(owner_entry.line)) continue;
      if (budget[u] == 1) owed_waiting = 1'b1;
      else if (budget[u] == 2) undecided = 1'b1;
    end
    if (owed_waiting) return OWNER_READY;
    if (undecided) return LOSS_OTHER;
    return LOSS_HELD;
  endfunction

  function automatic longint next_level(longint level, int rate, int burst, bit debit);
    longint sum;
    sum = level + longint'(rate);
    if (debit) return sum < LEVEL_ONE_LINE ? 0 : sum - LEVEL_ONE_LINE;
    if (sum >= longint'(burst) * LEVEL_ONE_LINE) return longint'(burst) * LEVEL_ONE_LINE;
    return sum;
  endfunction

  function automatic string describe_entry(tmc_request request);
    string direction;
    direction = "read";
    if (request.write) direction = "write";
    return $sformatf("%s of bank %0d row %0d accepted at cycle %0d", direction, bank_of_line(request.line),
                     row_of_line(request.line), request.accept_cycle);
  endfunction

  // WATCHDOG
  longint watchdog_cycles = 60000;

  always @(posedge clk) begin
    if (cycle > watchdog_cycles) $error("watchdog: run %s still going after %0d cycles", test_name, cycle);
  end

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "rowhit_read";
    if ($value$plusargs("seed=%d", seed)) void'($urandom(seed));
    $display("run %s, clk period %0.2f ns", test_name, period_ns);
    power_up();
    case (test_name)
      "rowhit_read": run_rowhit(1'b0);
      "rowhit_write": begin
        run_rowhit(1'b1);
        all_write_lines();
      end
      "workload": run_workload();
      "idle_latency": run_idle_latency();
      "random_mix": begin
        watchdog_cycles = 80000;
        run_random_mix();
      end
      "ecc": run_ecc();
      "malformed": run_malformed();
      "slow_clients": begin
        watchdog_cycles = 80000;
        run_slow_clients();
      end
      "row_conflict": run_row_conflict();
      "core_reset": run_core_reset();
      "ring_reset": run_ring_reset();
      "both_resets": run_both_resets();
      "queue_parity": run_queue_parity();
      default: $error("unknown run %s", test_name);
    endcase
    finish_run();
  end

endmodule
