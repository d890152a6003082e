// AXI4 slave front: request intake, queue entries, buffer lines and the B and R return streams.
module tmc_axi_front (
  input  logic         clk,
  input  logic         rst_n,

  // AXI write address
  input  logic [3:0]   axi_awid,
  input  logic [31:0]  axi_awaddr,
  input  logic [7:0]   axi_awlen,
  input  logic [2:0]   axi_awsize,
  input  logic [1:0]   axi_awburst,
  input  logic         axi_awvalid,
  output logic         axi_awready,

  // AXI write data
  input  logic [127:0] axi_wdata,
  input  logic         axi_wlast,
  input  logic         axi_wvalid,
  output logic         axi_wready,

  // AXI write response
  output logic [3:0]   axi_bid,
  output logic [1:0]   axi_bresp,
  output logic         axi_bvalid,
  input  logic         axi_bready,

  // AXI read address
  input  logic [3:0]   axi_arid,
  input  logic [31:0]  axi_araddr,
  input  logic [7:0]   axi_arlen,
  input  logic [2:0]   axi_arsize,
  input  logic [1:0]   axi_arburst,
  input  logic         axi_arvalid,
  output logic         axi_arready,

  // AXI read data
  output logic [3:0]   axi_rid,
  output logic [127:0] axi_rdata,
  output logic [1:0]   axi_rresp,
  output logic         axi_rlast,
  output logic         axi_rvalid,
  input  logic         axi_rready,

  // Command queue
  output logic         enq_valid,
  output logic [3:0]   enq_client,
  output logic [31:0]  enq_entry,
  input  logic [15:0]  queue_full,

  // Scheduler
  input  logic         init_done,
  output logic [63:0]  wb_line_ready,
  output logic         rb_line_free,
  output logic [5:0]   rb_next_line,
  input  logic         col_valid,
  input  logic         col_write,
  input  logic [3:0]   col_client,
  input  logic         err_valid,
  input  logic         err_write,
  input  logic [3:0]   err_client,
  input  logic [7:0]   err_len,
  output logic         r_order_full,
  output logic         b_order_full,

  // Write buffer
  output logic         wb_write_en,
  output logic [5:0]   wb_write_line,
  output logic [1:0]   wb_write_beat,
  output logic [127:0] wb_write_data,
  input  logic         wb_done,
  input  logic [5:0]   wb_done_line,
  input  logic [3:0]   wb_done_client,

  // Read buffer
  output logic         rb_read_en,
  output logic [5:0]   rb_read_line,
  output logic [1:0]   rb_read_beat,
  input  logic [127:0] rb_read_data,
  input  logic         rb_read_error,
  input  logic         rb_line_landed
);

  localparam int R_ORDER_DEPTH = 80;   // 64 lines plus 16 error entries
  localparam int W_ORDER_DEPTH = 8;
  localparam int WRITES_OPEN_MAX = 64;  // bounds the B order FIFO
  localparam int ERROR_READS_MAX = 14;  // r_order_full threshold

  // Only INCR, four 16-byte beats, line aligned, below 512 MiB is accepted.
  function automatic logic burst_bad(input logic [2:0] addr_high, input logic [5:0] addr_low,
                                     input logic [7:0] len, input logic [2:0] size,
                                     input logic [1:0] burst);
    return !(burst == 2'b01 && len == 8'd3 && size == 3'd4 &&
             addr_low == 6'd0 && addr_high == 3'd0);
  endfunction

  // The line address addr[28:6] holds row, bank and column line. Bit 0 is the
  // entry's parity bit: the 32 bits of an entry have an even number of ones.
  // Only the queue SRAM stores it; the refill checks it.
  function automatic logic [31:0] make_entry(input logic write, input logic bad,
                                             input logic [5:0] line, input logic [22:0] line_addr,
                                             input logic [7:0] len);
    logic [30:0] fields;
    if (bad) begin
      fields = {write, 1'b1, 21'd0, len};
    end else begin
      fields = {write, 1'b0, line, line_addr[8:7], line_addr[22:9], line_addr[6:0]};
    end
    return {fields, ^fields};
  endfunction

  function automatic logic [2:0] lowest_of_eight(input logic [7:0] bits);
    logic [2:0] index;
    index = 3'd0;
    for (int i = 7; i >= 0; i--) begin
      if (bits[i]) begin
        index = 3'(i);
      end
    end
    return index;
  endfunction

  // AR INPUT REGISTER
  // Ready is low in the cycle after every ready cycle, so the ready flop never
  // depends on the valid pin. This gives one request every two cycles.
  logic        ar_valid;
  logic [3:0]  ar_id;
  logic [31:0] ar_addr;
  logic [7:0]  ar_len;
  logic [2:0]  ar_size;
  logic [1:0]  ar_burst;
  logic        ar_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      ar_valid    <= 1'b0;
      axi_arready <= 1'b0;
    end else begin
      if (axi_arready) begin
        ar_valid <= axi_arvalid;
      end else if (ar_take) begin
        ar_valid <= 1'b0;
      end
      axi_arready <= init_done & ~axi_arready & (~ar_valid | ar_take);
    end
  end

  always_ff @(posedge clk) begin
    if (axi_arready) begin
      ar_id    <= axi_arid;
      ar_addr  <= axi_araddr;
      ar_len   <= axi_arlen;
      ar_size  <= axi_arsize;
      ar_burst <= axi_arburst;
    end
  end

  // AW INPUT REGISTER
  logic        aw_valid;
  logic [3:0]  aw_id;
  logic [31:0] aw_addr;
  logic [7:0]  aw_len;
  logic [2:0]  aw_size;
  logic [1:0]  aw_burst;
  logic        aw_take;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      aw_valid    <= 1'b0;
      axi_awready <= 1'b0;
    end else begin
      if (axi_awready) begin
        aw_valid <= axi_awvalid;
      end else if (aw_take) begin
        aw_valid <= 1'b0;
      end
      axi_awready <= init_done & ~axi_awready & (~aw_valid | aw_take);
    end
  end

  always_ff @(posedge clk) begin
    if (axi_awready) begin
      aw_id    <= axi_awid;
      aw_addr  <= axi_awaddr;
      aw_len   <= axi_awlen;
      aw_size  <= axi_awsize;
      aw_burst <= axi_awburst;
    end
  end

  // WRITE LINE QUOTA
  logic [63:0] line_free_map;
  logic [5:0]  free_line;        // lowest free line, one cycle old
  logic        free_line_valid;
  logic [3:0]  held [16];
  logic [5:0]  pool_used;        // lines held above the guaranteed two, all clients
  logic [3:0]  held_aw;
  logic [3:0]  held_done;
  logic        quota_ok;
  logic        line_alloc;
  logic        same_client;
  logic        pool_take;
  logic        pool_give;
  logic [7:0]  group_any;
  logic [2:0]  group;
  logic [7:0]  group_bits;

  assign held_aw   = held[aw_id];
  assign held_done = held[wb_done_client];
  assign quota_ok  = (held_aw < 4'd2) | ((held_aw < 4'd8) & (pool_used < 6'd32));

  // An allocation sees this lowest free line one cycle late. Allocations are
  // at least two cycles apart, so the line is still free when it is used.
  always_comb begin
    for (int g = 0; g < 8; g++) begin
      group_any[g] = |line_free_map[8*g +: 8];
    end
    group      = lowest_of_eight(group_any);
    group_bits = line_free_map[8*group +: 8];
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      free_line       <= 6'd0;
      free_line_valid <= 1'b0;
    end else begin
      free_line       <= {group, lowest_of_eight(group_bits)};
      free_line_valid <= |group_any;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_free_map <= '1;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (line_alloc && free_line == 6'(i)) begin
          line_free_map[i] <= 1'b0;
        end
        if (wb_done && wb_done_line == 6'(i)) begin
          line_free_map[i] <= 1'b1;
        end
      end
    end
  end

  // Pool use changes only when a client crosses its guaranteed two lines.
  assign same_client = line_alloc & wb_done & (aw_id == wb_done_client);
  assign pool_take   = line_alloc & ~same_client & (held_aw >= 4'd2);
  assign pool_give   = wb_done & ~same_client & (held_done > 4'd2);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        held[c] <= 4'd0;
      end
      pool_used <= 6'd0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (line_alloc && aw_id == 4'(c) && !same_client) begin
          held[c] <= held[c] + 4'd1;
        end
        if (wb_done && wb_done_client == 4'(c) && !same_client) begin
          held[c] <= held[c] - 4'd1;
        end
      end
      pool_used <= pool_used + 6'(pool_take) - 6'(pool_give);
    end
  end

  // ENQUEUE
  // AR and AW take turns when both are ready.
  logic        ar_bad;
  logic        aw_bad;
  logic        ar_ok;
  logic        aw_ok;
  logic        read_turn;
  logic [6:0]  writes_open;      // AW enqueued, B not yet accepted
  logic        w_order_full;

  assign ar_bad = burst_bad(ar_addr[31:29], ar_addr[5:0], ar_len, ar_size, ar_burst);
  assign aw_bad = burst_bad(aw_addr[31:29], aw_addr[5:0], aw_len, aw_size, aw_burst);

  assign ar_ok = ar_valid & ~queue_full[ar_id];
  assign aw_ok = aw_valid & ~queue_full[aw_id] & ~w_order_full &
                 (writes_open < 7'(WRITES_OPEN_MAX)) &
                 (aw_bad | (free_line_valid & quota_ok));

  assign ar_take    = ar_ok & (read_turn | ~aw_ok);
  assign aw_take    = aw_ok & ~ar_take;
  assign line_alloc = aw_take & ~aw_bad;

  assign enq_valid  = ar_take | aw_take;
  assign enq_client = ar_take ? ar_id : aw_id;
  assign enq_entry  = ar_take ? make_entry(1'b0, ar_bad, 6'd0, ar_addr[28:6], ar_len)
                              : make_entry(1'b1, aw_bad, free_line, aw_addr[28:6], aw_len);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_turn <= 1'b1;
    end else if (ar_take) begin
      read_turn <= 1'b0;
    end else if (aw_take) begin
      read_turn <= 1'b1;
    end
  end

  // W ORDER
  // The W beats follow the AWs in the order they were enqueued. The current
  // AW sits in a register so the write buffer address comes from flops.
  logic        w_cur_valid;
  logic [5:0]  w_cur_line;
  logic        w_cur_bad;
  logic [1:0]  w_beat;
  logic [6:0]  w_order [W_ORDER_DEPTH];   // {bad, line}; a malformed AW holds its client as line
  logic [2:0]  w_order_in;
  logic [2:0]  w_order_out;
  logic [3:0]  w_order_count;
  logic        w_drain;
  logic        w_head_last;
  logic        w_finish;
  logic        w_cur_load;
  logic        w_order_push;
  logic        w_order_pop;
  logic [5:0]  w_order_line;

  assign w_order_full = w_order_count == 4'(W_ORDER_DEPTH);
  assign w_finish     = w_drain & (w_cur_bad ? w_head_last : (w_beat == 2'd3));
  assign w_cur_load   = ~w_cur_valid | w_finish;
  assign w_order_pop  = w_cur_load & (w_order_count != 4'd0);
  assign w_order_push = aw_take & ~(w_cur_load & (w_order_count == 4'd0));
  assign w_order_line = aw_bad ? {2'b00, aw_id} : free_line;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_cur_valid   <= 1'b0;
      w_cur_line    <= 6'd0;
      w_cur_bad     <= 1'b0;
      w_beat        <= 2'd0;
      w_order_in    <= 3'd0;
      w_order_out   <= 3'd0;
      w_order_count <= 4'd0;
    end else begin
      if (w_drain) begin
        w_beat <= w_finish ? 2'd0 : w_beat + 2'd1;
      end

      if (w_order_pop) begin
        w_cur_valid <= 1'b1;
        {w_cur_bad, w_cur_line} <= w_order[w_order_out];
        w_order_out <= w_order_out + 3'd1;
      end else if (w_cur_load && aw_take) begin
        w_cur_valid <= 1'b1;
        w_cur_bad   <= aw_bad;
        w_cur_line  <= w_order_line;
      end else if (w_cur_load) begin
        w_cur_valid <= 1'b0;
      end

      if (w_order_push) begin
        w_order_in <= w_order_in + 3'd1;
      end

      w_order_count <= w_order_count + 4'(w_order_push) - 4'(w_order_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (w_order_push) begin
      w_order[w_order_in] <= {aw_bad, w_order_line};
    end
  end

  // W INPUT
  // Two beat registers loaded straight from the pins. Ready is computed as if
  // a beat arrived in every ready cycle, so it never depends on WVALID.
  logic [127:0] w_data [2];
  logic [1:0]   w_last;
  logic         w_in;
  logic         w_out;
  logic [1:0]   w_count;
  logic         w_arrive;
  logic [2:0]   w_count_worst;

  assign w_arrive      = axi_wvalid & axi_wready;
  assign w_drain       = (w_count != 2'd0) & w_cur_valid;
  assign w_head_last   = w_last[w_out];
  assign w_count_worst = 3'(w_count) + 3'(axi_wready) - 3'(w_drain);

  always_ff @(posedge clk) begin
    if (axi_wready) begin
      w_data[w_in] <= axi_wdata;
      w_last[w_in] <= axi_wlast;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w_in       <= 1'b0;
      w_out      <= 1'b0;
      w_count    <= 2'd0;
      axi_wready <= 1'b0;
    end else begin
      w_in       <= w_in ^ w_arrive;
      w_out      <= w_out ^ w_drain;
      w_count    <= w_count + 2'(w_arrive) - 2'(w_drain);
      axi_wready <= init_done & (w_count_worst <= 3'd1);
    end
  end

  // WRITE BUFFER PORT
  // Beats of a malformed AW are drained without a write.
  assign wb_write_en   = w_drain & ~w_cur_bad;
  assign wb_write_line = w_cur_line;
  assign wb_write_beat = w_beat;
  assign wb_write_data = w_data[w_out];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wb_line_ready <= '0;
    end else begin
      for (int i = 0; i < 64; i++) begin
        if (wb_write_en && w_beat == 2'd3 && w_cur_line == 6'(i)) begin
          wb_line_ready[i] <= 1'b1;
        end
        if (wb_done && wb_done_line == 6'(i)) begin
          wb_line_ready[i] <= 1'b0;
        end
      end
    end
  end

  // READ LINES
  // Lines are taken at the column command in grant order and freed by the
  // last R beat, also in grant order, so a pointer and a count replace a
  // free list. rb_line_free is updated the cycle after the column command,
  // in time for the eligibility of the next slot.
  logic       read_alloc;
  logic       read_release;
  logic [6:0] read_in_use;
  logic [6:0] read_in_use_next;
  logic       r_out_normal;

  assign read_alloc       = col_valid & ~col_write;
  assign read_release     = axi_rvalid & axi_rready & axi_rlast & r_out_normal;
  assign read_in_use_next = read_in_use + 7'(read_alloc) - 7'(read_release);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      rb_next_line <= 6'd0;
      read_in_use  <= 7'd0;
      rb_line_free <= 1'b0;
    end else begin
      if (read_alloc) begin
        rb_next_line <= rb_next_line + 6'd1;
      end
      read_in_use  <= read_in_use_next;
      rb_line_free <= read_in_use_next != 7'd64;
    end
  end

  // R ORDER FIFO
  logic [4:0] r_order [R_ORDER_DEPTH];    // {error, client}
  logic [6:0] r_order_in;
  logic [6:0] r_order_out;
  logic [6:0] r_order_count;
  logic       r_push;
  logic       r_push_error;
  logic       r_pop;
  logic       e_pop;
  logic [7:0] e_len [16];
  logic [3:0] e_in;
  logic [3:0] e_out;
  logic [4:0] e_count;
  logic [4:0] e_count_next;

  assign r_push_error = err_valid & ~err_write;
  assign r_push       = read_alloc | r_push_error;
  assign e_pop        = r_pop & r_order[r_order_out][4];
  assign e_count_next = e_count + 5'(r_push_error) - 5'(e_pop);

  always_ff @(posedge clk) begin
    if (r_push) begin
      r_order[r_order_in] <= {r_push_error, r_push_error ? err_client : col_client};
    end
    if (r_push_error) begin
      e_len[e_in] <= err_len;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_order_in    <= 7'd0;
      r_order_out   <= 7'd0;
      r_order_count <= 7'd0;
      e_in          <= 4'd0;
      e_out         <= 4'd0;
      e_count       <= 5'd0;
      r_order_full  <= 1'b0;
    end else begin
      if (r_push) begin
        r_order_in <= (r_order_in == 7'(R_ORDER_DEPTH - 1)) ? 7'd0 : r_order_in + 7'd1;
      end
      if (r_pop) begin
        r_order_out <= (r_order_out == 7'(R_ORDER_DEPTH - 1)) ? 7'd0 : r_order_out + 7'd1;
      end
      r_order_count <= r_order_count + 7'(r_push) - 7'(r_pop);
      if (r_push_error) begin
        e_in <= e_in + 4'd1;
      end
      if (e_pop) begin
        e_out <= e_out + 4'd1;
      end
      e_count      <= e_count_next;
      r_order_full <= e_count_next >= 5'(ERROR_READS_MAX);
    end
  end

  // R SEQUENCER
  // Issues one beat per cycle: a buffer read for a landed line, or a zero
  // beat for an error entry. At most four beats are between issue and the
  // output register, which is what the skid holds when RREADY is low.
  logic       r_cur_valid;
  logic       r_cur_error;
  logic [3:0] r_cur_client;
  logic [7:0] r_cur_len;
  logic [7:0] r_beat;
  logic [5:0] r_line;
  logic [6:0] landed;            // landed lines not yet issued
  logic [2:0] r_pending;
  logic       r_issue;
  logic       r_last;
  logic       r_line_issued;
  logic       r_cur_load;
  logic       r_to_output;

  assign r_issue       = r_cur_valid & (r_pending != 3'd4) & (r_cur_error | (landed != 7'd0));
  assign r_last        = r_cur_error ? (r_beat == r_cur_len) : (r_beat[1:0] == 2'd3);
  assign r_line_issued = r_issue & r_last & ~r_cur_error;
  assign r_cur_load    = ~r_cur_valid | (r_issue & r_last);
  assign r_pop         = r_cur_load & (r_order_count != 7'd0);

  assign rb_read_en   = r_issue & ~r_cur_error;
  assign rb_read_line = r_line;
  assign rb_read_beat = r_beat[1:0];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r_cur_valid  <= 1'b0;
      r_cur_error  <= 1'b0;
      r_cur_client <= 4'd0;
      r_cur_len    <= 8'd0;
      r_beat       <= 8'd0;
      r_line       <= 6'd0;
      landed       <= 7'd0;
      r_pending    <= 3'd0;
    end else begin
      if (r_cur_load) begin
        r_cur_valid <= r_pop;
      end
      if (r_pop) begin
        {r_cur_error, r_cur_client} <= r_order[r_order_out];
        r_cur_len <= e_len[e_out];
      end
      if (r_issue) begin
        r_beat <= r_last ? 8'd0 : r_beat + 8'd1;
      end
      if (r_line_issued) begin
        r_line <= r_line + 6'd1;
      end
      landed    <= landed + 7'(rb_line_landed) - 7'(r_line_issued);
      r_pending <= r_pending + 3'(r_issue) - 3'(r_to_output);
    end
  end

  // Beat tags follow the two-cycle read latency of the buffer.
  logic       tag_valid [2];
  logic       tag_normal [2];
  logic       tag_last [2];
  logic [3:0] tag_client [2];

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tag_valid[0] <= 1'b0;
      tag_valid[1] <= 1'b0;
    end else begin
      tag_valid[0] <= r_issue;
      tag_valid[1] <= tag_valid[0];
    end
  end

  always_ff @(posedge clk) begin
    tag_normal[0] <= ~r_cur_error;
    tag_last[0]   <= r_last;
    tag_client[0] <= r_cur_client;
    tag_normal[1] <= tag_normal[0];
    tag_last[1]   <= tag_last[0];
    tag_client[1] <= tag_client[0];
  end

  // R ARRIVAL STAGE
  // The buffer's capture flops sit at the macros in the lower arm and the R
  // pins on the north edge, so the beat crosses the die in a cycle of its own
  // before RREADY selects anything.
  logic         arrive_valid;
  logic [127:0] arrive_data;
  logic         arrive_error;
  logic         arrive_last;
  logic [3:0]   arrive_client;
  logic         arrive_normal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      arrive_valid <= 1'b0;
    end else begin
      arrive_valid <= tag_valid[1];
    end
  end

  always_ff @(posedge clk) begin
    arrive_data   <= rb_read_data & {128{tag_normal[1]}};
    arrive_error  <= ~tag_normal[1] | rb_read_error;
    arrive_last   <= tag_last[1];
    arrive_client <= tag_client[1];
    arrive_normal <= tag_normal[1];
  end

  // R SKID AND OUTPUT
  logic [127:0] skid_data [4];
  logic         skid_error [4];
  logic         skid_last [4];
  logic [3:0]   skid_client [4];
  logic         skid_normal [4];
  logic [1:0]   skid_in;
  logic [1:0]   skid_out;
  logic [2:0]   skid_count;
  logic         r_open;
  logic         skid_pop;
  logic         bypass;
  logic         skid_push;

  assign r_open      = ~axi_rvalid | axi_rready;
  assign skid_pop    = r_open & (skid_count != 3'd0);
  assign bypass      = r_open & (skid_count == 3'd0) & arrive_valid;
  assign skid_push   = arrive_valid & ~bypass;
  assign r_to_output = skid_pop | bypass;

  // An arriving beat is always written at skid_in, which only advances when
  // the beat is not bypassed. This keeps RREADY off the skid write enables.
  always_ff @(posedge clk) begin
    if (arrive_valid) begin
      skid_data[skid_in]   <= arrive_data;
      skid_error[skid_in]  <= arrive_error;
      skid_last[skid_in]   <= arrive_last;
      skid_client[skid_in] <= arrive_client;
      skid_normal[skid_in] <= arrive_normal;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      skid_in    <= 2'd0;
      skid_out   <= 2'd0;
      skid_count <= 3'd0;
    end else begin
      if (skid_push) begin
        skid_in <= skid_in + 2'd1;
      end
      if (skid_pop) begin
        skid_out <= skid_out + 2'd1;
      end
      skid_count <= skid_count + 3'(skid_push) - 3'(skid_pop);
    end
  end

  // The output select looks only at the skid count, so RREADY, which arrives
  // late from the interconnect, drives nothing but the load enable.
  logic         skid_any;
  logic         r_load;
  logic [127:0] next_rdata;
  logic         next_rerror;
  logic         next_rlast;
  logic [3:0]   next_rid;
  logic         next_normal;

  assign skid_any    = skid_count != 3'd0;
  assign r_load      = r_open & (skid_any | arrive_valid);
  assign next_rdata  = skid_any ? skid_data[skid_out] : arrive_data;
  assign next_rerror = skid_any ? skid_error[skid_out] : arrive_error;
  assign next_rlast  = skid_any ? skid_last[skid_out] : arrive_last;
  assign next_rid    = skid_any ? skid_client[skid_out] : arrive_client;
  assign next_normal = skid_any ? skid_normal[skid_out] : arrive_normal;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (r_open) begin
      axi_rvalid <= r_to_output;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rid      <= 4'd0;
      axi_rdata    <= '0;
      axi_rresp    <= 2'b00;
      axi_rlast    <= 1'b0;
      r_out_normal <= 1'b0;
    end else if (r_load) begin
      axi_rid      <= next_rid;
      axi_rdata    <= next_rdata;
      axi_rresp    <= {next_rerror, 1'b0};
      axi_rlast    <= next_rlast;
      r_out_normal <= next_normal;
    end
  end

  // MALFORMED WRITES DRAINED
  // An error B may leave only after its write's W beats have drained through
  // WLAST. Per client, malformed AWs drain in the order they were queued and
  // their error entries pop in the same order, so a count per client of
  // malformed writes drained and not yet answered gates the error B at the
  // head of the B stream. The count stays below WRITES_OPEN_MAX + 1.
  logic [6:0]  bad_drained [16];
  logic        bad_finish;
  logic [3:0]  bad_finish_client;

  assign bad_finish        = w_finish & w_cur_bad;
  assign bad_finish_client = w_cur_line[3:0];

  // B ORDER FIFO
  // Normal entries wait for the write buffer's done pulses, which come in
  // column command order like the entries themselves. Error entries wait
  // for their write's WLAST to drain.
  logic [4:0] b_order [64];     // {error, client}
  logic [5:0] b_order_in;
  logic [5:0] b_order_out;
  logic [6:0] b_order_count;
  logic [6:0] done_count;       // writes whose last beat has left, B not yet sent
  logic       b_push;
  logic       b_push_error;
  logic [4:0] b_head;
  logic       b_sendable;
  logic       b_open;
  logic       b_send;
  logic       b_send_normal;
  logic       b_send_error;
  logic       b_accept;

  assign b_push_error  = err_valid & err_write;
  assign b_push        = (col_valid & col_write) | b_push_error;
  assign b_head        = b_order[b_order_out];
  assign b_sendable    = (b_order_count != 7'd0) &
                         (b_head[4] ? (bad_drained[b_head[3:0]] != 7'd0) : (done_count != 7'd0));
  assign b_open        = ~axi_bvalid | axi_bready;
  assign b_send        = b_open & b_sendable;
  assign b_send_normal = b_send & ~b_head[4];
  assign b_send_error  = b_send & b_head[4];
  assign b_accept      = axi_bvalid & axi_bready;

  // The writes_open limit keeps the FIFO from filling.
  assign b_order_full = 1'b0;

  always_ff @(posedge clk) begin
    if (b_push) begin
      b_order[b_order_in] <= {b_push_error, b_push_error ? err_client : col_client};
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      b_order_in    <= 6'd0;
      b_order_out   <= 6'd0;
      b_order_count <= 7'd0;
      done_count    <= 7'd0;
      writes_open   <= 7'd0;
    end else begin
      if (b_push) begin
        b_order_in <= b_order_in + 6'd1;
      end
      if (b_send) begin
        b_order_out <= b_order_out + 6'd1;
      end
      b_order_count <= b_order_count + 7'(b_push) - 7'(b_send);
      done_count    <= done_count + 7'(wb_done) - 7'(b_send_normal);
      writes_open   <= writes_open + 7'(aw_take) - 7'(b_accept);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        bad_drained[c] <= 7'd0;
      end
    end else begin
      for (int c = 0; c < 16; c++) begin
        bad_drained[c] <= bad_drained[c]
                          + 7'(bad_finish & (bad_finish_client == 4'(c)))
                          - 7'(b_send_error & (b_head[3:0] == 4'(c)));
      end
    end
  end

  // B OUTPUT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_bvalid <= 1'b0;
      axi_bid    <= 4'd0;
      axi_bresp  <= 2'b00;
    end else if (b_open) begin
      axi_bvalid <= b_sendable;
      if (b_sendable) begin
        axi_bid   <= b_head[3:0];
        axi_bresp <= {b_head[4], 1'b0};
      end
    end
  end

endmodule
