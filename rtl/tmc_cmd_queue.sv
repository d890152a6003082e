// Sixteen per-client command queues in one SRAM, feeding the client heads.
module tmc_cmd_queue #(
  parameter int HEAD_DEPTH = 4
) (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        enq_valid,
  input  logic [3:0]  enq_client,
  input  logic [31:0] enq_entry,
  output logic [15:0] queue_full,

  input  logic [15:0] pop,                // entry leaves a head (grant or error)
  output logic [15:0] head_push_bypass,   // enq_entry goes straight into the head
  output logic [15:0] head_push_refill,   // refill_entry goes into the head
  output logic [31:0] refill_entry,
  output logic        parity_error        // a refilled entry failed its parity check
);

  localparam int CAPACITY = 32;

  function automatic logic [15:0] first_one(input logic [15:0] bits);
    logic [15:0] below;
    for (int i = 0; i < 16; i++) begin
      below[i] = |(bits & ((16'd1 << i) - 16'd1));
    end
    return bits & ~below;
  endfunction

  function automatic logic [3:0] encode(input logic [15:0] onehot);
    logic [3:0] index;
    index = 4'd0;
    for (int i = 0; i < 16; i++) begin
      index = index | (onehot[i] ? 4'(i) : 4'd0);
    end
    return index;
  endfunction

  // PER-CLIENT STATE
  logic [4:0]  write_ptr  [16];
  logic [4:0]  read_ptr   [16];
  logic [5:0]  stored     [16];   // words in the SRAM not yet picked for refill
  logic [5:0]  total      [16];   // entries not yet granted or popped
  logic [2:0]  occupancy  [16];   // head entries plus refills in flight
  logic [15:0] stored_any;

  // REFILL PIPELINE
  // pick -> read (rd_en) -> wait -> land (rd_data valid, head push)
  logic        read_valid;
  logic [3:0]  read_client;
  logic [8:0]  read_addr;
  logic        wait_valid;
  logic [3:0]  wait_client;
  logic        land_valid;
  logic [3:0]  land_client;
  logic [15:0] in_flight;
  logic [15:0] room;
  logic [15:0] need;
  logic [15:0] rotate;           // clients at or after the refill pointer
  logic [15:0] pick;
  logic [3:0]  pick_client;
  logic        pick_valid;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      in_flight[c] = (read_valid && read_client == 4'(c)) ||
                     (wait_valid && wait_client == 4'(c)) ||
                     (land_valid && land_client == 4'(c));
      room[c]      = occupancy[c] < 3'(HEAD_DEPTH);
      need[c]      = stored_any[c] & room[c];
    end
    pick        = (|(need & rotate)) ? first_one(need & rotate) : first_one(need);
    pick_valid  = |need;
    pick_client = encode(pick);
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_valid <= 1'b0;
      wait_valid <= 1'b0;
      land_valid <= 1'b0;
      rotate     <= '1;
    end else begin
      read_valid <= pick_valid;
      wait_valid <= read_valid;
      land_valid <= wait_valid;
      if (pick_valid) begin
        for (int c = 0; c < 16; c++) begin
          rotate[c] <= 4'(c) > pick_client;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    read_client <= pick_client;
    read_addr   <= {pick_client, read_ptr[pick_client]};
    wait_client <= read_client;
    land_client <= wait_client;
  end

  // ENQUEUE
  // An entry goes straight into the head when nothing of its client is in
  // the SRAM or on its way out of it, so queue order is kept.
  logic [15:0] bypass_ok;
  logic        sram_write;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      bypass_ok[c] = ~stored_any[c] & ~in_flight[c] & room[c];
    end
  end

  assign sram_write = enq_valid & ~bypass_ok[enq_client];

  // COUNTERS
  // The enqueue arrives late in the cycle, so both outcomes of every counter
  // are prepared and the enqueue only selects between them.
  logic [15:0] enq_this;
  logic [15:0] write_this;
  logic [15:0] bypass_this;
  logic [5:0]  stored_keep  [16];
  logic [5:0]  stored_write [16];
  logic [5:0]  total_keep   [16];
  logic [5:0]  total_enq    [16];
  logic [2:0]  occ_keep     [16];
  logic [2:0]  occ_bypass   [16];

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      enq_this[c]     = enq_valid & (enq_client == 4'(c));
      write_this[c]   = enq_this[c] & ~bypass_ok[c];
      bypass_this[c]  = enq_this[c] & bypass_ok[c];
      head_push_bypass[c] = bypass_this[c];
      head_push_refill[c] = land_valid && land_client == 4'(c);
      stored_keep[c]  = stored[c] - 6'(pick[c]);
      stored_write[c] = stored[c] + 6'd1 - 6'(pick[c]);
      total_keep[c]   = total[c] - 6'(pop[c]);
      total_enq[c]    = total[c] + 6'd1 - 6'(pop[c]);
      occ_keep[c]     = occupancy[c] + 3'(pick[c]) - 3'(pop[c]);
      occ_bypass[c]   = occupancy[c] + 3'd1 + 3'(pick[c]) - 3'(pop[c]);
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      for (int c = 0; c < 16; c++) begin
        write_ptr[c] <= 5'd0;
        read_ptr[c]  <= 5'd0;
        stored[c]    <= 6'd0;
        total[c]     <= 6'd0;
        occupancy[c] <= 3'd0;
      end
      stored_any <= '0;
      queue_full <= '0;
    end else begin
      for (int c = 0; c < 16; c++) begin
        if (write_this[c]) begin
          write_ptr[c]  <= write_ptr[c] + 5'd1;
          stored[c]     <= stored_write[c];
          stored_any[c] <= 1'b1;
        end else begin
          stored[c]     <= stored_keep[c];
          stored_any[c] <= stored_keep[c] != 6'd0;
        end
        if (enq_this[c]) begin
          total[c]      <= total_enq[c];
          queue_full[c] <= total_enq[c] == 6'(CAPACITY);
        end else begin
          total[c]      <= total_keep[c];
          queue_full[c] <= total_keep[c] == 6'(CAPACITY);
        end
        occupancy[c] <= bypass_this[c] ? occ_bypass[c] : occ_keep[c];
        read_ptr[c]  <= read_ptr[c] + 5'(pick[c]);
      end
    end
  end

  // QUEUE MEMORY
  tmc_sram_512x32 u_sram (
    .clk     (clk),
    .rst_n   (rst_n),
    .wr_en   (sram_write),
    .wr_addr ({enq_client, write_ptr[enq_client]}),
    .wr_data (enq_entry),
    .rd_en   (read_valid),
    .rd_addr (read_addr),
    .rd_data (refill_entry)
  );

  // PARITY CHECK
  // Bit 0 of an entry makes the number of ones in the 32 bits even. The word
  // read from the SRAM is checked in the cycle that it enters the head, and
  // the head takes it as read; the error is only counted.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_error <= 1'b0;
    end else begin
      parity_error <= land_valid && ^refill_entry;
    end
  end

  // CHECKS
  // Enabled a cycle after reset and only while reset is released. A simulation
  // that starts from random values meets its first clock edge with reset low,
  // when checks_on still holds its start-up value.
  logic checks_on;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      checks_on <= 1'b0;
    end else begin
      checks_on <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (checks_on && rst_n) begin
      assert (!(enq_valid && queue_full[enq_client]));
      for (int c = 0; c < 16; c++) begin
        assert (!(pop[c] && occupancy[c] == 3'd0));
        assert (occupancy[c] <= 3'(HEAD_DEPTH));
        assert (total[c] <= 6'(CAPACITY));
      end
    end
  end

endmodule
