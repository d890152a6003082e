// Core-domain configuration registers and the core side of the ring access handshake.
module tmc_config (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         scan_en,

  // ring node handshake
  input  logic         access_req,
  input  logic         access_write,
  input  logic [9:0]   access_addr,
  input  logic [15:0]  access_wdata,
  output logic         access_ack,
  output logic [31:0]  access_rdata,
  output logic         core_ready,

  // configuration
  output logic [191:0] cfg_rate,
  output logic [127:0] cfg_burst,
  output logic [3:0]   cfg_trcd,
  output logic [3:0]   cfg_trp,
  output logic [3:0]   cfg_tras,
  output logic [4:0]   cfg_trc,
  output logic [3:0]   cfg_twr,
  output logic [5:0]   cfg_trfc,
  output logic [3:0]   cfg_tmrd,
  output logic [15:0]  cfg_trefi,

  // frame table
  output logic         table_wr_en,
  output logic [7:0]   table_wr_slot,
  output logic [4:0]   table_wr_data,
  output logic [7:0]   table_rd_slot,
  input  logic [4:0]   table_rd_data,

  // status and views
  input  logic         init_done,
  input  logic [1:0]   ecc_corrected_inc,
  input  logic [1:0]   ecc_uncorrectable_inc,
  input  logic         queue_parity_inc,
  input  logic [143:0] credit_left_value,
  input  logic [319:0] bucket_level
);

  localparam logic [2:0] WAIT_LOW = 3'd0;  // reset state, waits for the request to be low
  localparam logic [2:0] IDLE     = 3'd1;
  localparam logic [2:0] WRITE    = 3'd2;
  localparam logic [2:0] READ     = 3'd3;
  localparam logic [2:0] ACK      = 3'd4;

  logic [2:0]  state;
  logic        req_seen;
  logic        capture_clk;
  logic        rdata_clk;
  logic        write_q;
  logic [9:0]  addr_q;
  logic [15:0] wdata_q;
  logic        write_strobe;
  logic [15:0] rate_write;
  logic [15:0] burst_write;
  logic [7:0]  timing_write;
  logic [7:0]  timing_clk;
  logic [31:0] read_value;

  // READY FLAG
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      core_ready <= 1'b0;
    end else begin
      core_ready <= 1'b1;
    end
  end

  // HANDSHAKE
  // The request synchronizer is not reset, so a request that is still high
  // after a core reset is seen as high. The core then waits for it to fall,
  // because the ring node answers that access with an error.
  tmc_sync u_req_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .d     (access_req),
    .q     (req_seen)
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      state      <= WAIT_LOW;
      access_ack <= 1'b0;
    end else begin
      case (state)
        WAIT_LOW: begin
          if (!req_seen) begin
            access_ack <= 1'b0;
            state      <= IDLE;
          end
        end
        IDLE: begin
          if (req_seen) begin
            state <= WRITE;
          end
        end
        WRITE: begin
          state <= READ;
        end
        READ: begin
          state <= ACK;
        end
        ACK: begin
          if (req_seen) begin
            access_ack <= 1'b1;
            state      <= WAIT_LOW;
          end else begin
            state <= IDLE;
          end
        end
        default: begin
          state <= WAIT_LOW;
        end
      endcase
    end
  end

  // Address and data are taken one cycle after the request is seen. The
  // ring node holds them from before its request rises until the acknowledge.
  tmc_clock_gate u_capture_gate (
    .clk         (clk),
    .enable      (state == IDLE && req_seen),
    .test_enable (scan_en),
    .gated_clk   (capture_clk)
  );

  always_ff @(posedge capture_clk) begin
    write_q <= access_write;
    addr_q  <= access_addr;
    wdata_q <= access_wdata;
  end

  // WRITE DECODE
  assign write_strobe = (state == WRITE) && write_q;

  always_comb begin
    for (int c = 0; c < 16; c++) begin
      rate_write[c]  = write_strobe && addr_q == 10'h100 + 10'(c);
      burst_write[c] = write_strobe && addr_q == 10'h110 + 10'(c);
    end
    for (int t = 0; t < 8; t++) begin
      timing_write[t] = write_strobe && addr_q == 10'h120 + 10'(t);
    end
  end

  // FRAME TABLE PORT
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      table_wr_en <= 1'b0;
    end else begin
      table_wr_en <= write_strobe && addr_q[9:8] == 2'b00;
    end
  end

  assign table_wr_slot = addr_q[7:0];
  assign table_wr_data = wdata_q[4:0];
  assign table_rd_slot = addr_q[7:0];

  // BUCKET REGISTERS
  // One clock gate per register, so the flops load the write data directly.
  // Gates stay open during reset, so these flops also take their reset value
  // when the synchronized reset starts low and never falls, as in a zeroed simulation.
  logic [127:0] burst_value;

  for (genvar c = 0; c < 16; c++) begin : g_client
    logic        rate_clk;
    logic        burst_clk;
    logic [11:0] rate;
    logic [7:0]  burst;

    tmc_clock_gate u_rate_gate (
      .clk         (clk),
      .enable      (rate_write[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (rate_clk)
    );

    tmc_clock_gate u_burst_gate (
      .clk         (clk),
      .enable      (burst_write[c] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (burst_clk)
    );

    always_ff @(posedge rate_clk or negedge rst_n) begin
      if (!rst_n) begin
        rate <= 12'd1024;
      end else begin
        rate <= wdata_q[11:0];
      end
    end

    always_ff @(posedge burst_clk or negedge rst_n) begin
      if (!rst_n) begin
        burst <= 8'd4;
      end else begin
        burst <= wdata_q[7:0];
      end
    end

    // A burst of 0 reads back as written but acts as 1
    assign cfg_rate[12*c +: 12]  = rate;
    assign burst_value[8*c +: 8] = burst;
    assign cfg_burst[8*c +: 8]   = {burst[7:1], burst[0] | (burst == 8'd0)};
  end

  // SDRAM TIMING REGISTERS
  for (genvar t = 0; t < 8; t++) begin : g_timing
    tmc_clock_gate u_gate (
      .clk         (clk),
      .enable      (timing_write[t] | ~rst_n),
      .test_enable (scan_en),
      .gated_clk   (timing_clk[t])
    );
  end

  always_ff @(posedge timing_clk[0] or negedge rst_n) begin
    if (!rst_n) cfg_trcd <= 4'd2;
    else        cfg_trcd <= wdata_q[3:0];
  end

  always_ff @(posedge timing_clk[1] or negedge rst_n) begin
    if (!rst_n) cfg_trp <= 4'd2;
    else        cfg_trp <= wdata_q[3:0];
  end

  always_ff @(posedge timing_clk[2] or negedge rst_n) begin
    if (!rst_n) cfg_tras <= 4'd4;
    else        cfg_tras <= wdata_q[3:0];
  end

  always_ff @(posedge timing_clk[3] or negedge rst_n) begin
    if (!rst_n) cfg_trc <= 5'd5;
    else        cfg_trc <= wdata_q[4:0];
  end

  always_ff @(posedge timing_clk[4] or negedge rst_n) begin
    if (!rst_n) cfg_twr <= 4'd5;
    else        cfg_twr <= wdata_q[3:0];
  end

  always_ff @(posedge timing_clk[5] or negedge rst_n) begin
    if (!rst_n) cfg_trfc <= 6'd6;
    else        cfg_trfc <= wdata_q[5:0];
  end

  always_ff @(posedge timing_clk[6] or negedge rst_n) begin
    if (!rst_n) cfg_tmrd <= 4'd1;
    else        cfg_tmrd <= wdata_q[3:0];
  end

  always_ff @(posedge timing_clk[7] or negedge rst_n) begin
    if (!rst_n) cfg_trefi <= 16'd624;
    else        cfg_trefi <= wdata_q[15:0];
  end

  // ECC ERROR COUNTERS
  logic [1:0]  corrected_q;
  logic [1:0]  uncorrectable_q;
  logic        corrected_clear;
  logic        uncorrectable_clear;
  logic        corrected_clk;
  logic        uncorrectable_clk;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_q     <= 2'b00;
      uncorrectable_q <= 2'b00;
    end else begin
      corrected_q     <= ecc_corrected_inc;
      uncorrectable_q <= ecc_uncorrectable_inc;
    end
  end

  assign corrected_clear     = write_strobe && addr_q == 10'h131;
  assign uncorrectable_clear = write_strobe && addr_q == 10'h132;

  tmc_clock_gate u_corrected_gate (
    .clk         (clk),
    .enable      (corrected_clear || corrected_q != 2'b00 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (corrected_clk)
  );

  tmc_clock_gate u_uncorrectable_gate (
    .clk         (clk),
    .enable      (uncorrectable_clear || uncorrectable_q != 2'b00 || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (uncorrectable_clk)
  );

  // A clear keeps the errors counted in its own cycle
  always_ff @(posedge corrected_clk or negedge rst_n) begin
    if (!rst_n) begin
      corrected_count <= 16'd0;
    end else begin
      corrected_count <= count_next(corrected_clear ? 16'd0 : corrected_count, corrected_q);
    end
  end

  always_ff @(posedge uncorrectable_clk or negedge rst_n) begin
    if (!rst_n) begin
      uncorrectable_count <= 16'd0;
    end else begin
      uncorrectable_count <= count_next(uncorrectable_clear ? 16'd0 : uncorrectable_count, uncorrectable_q);
    end
  end

  // QUEUE PARITY ERROR COUNTER
  logic        parity_q;
  logic        parity_clear;
  logic        parity_clk;
  logic [15:0] parity_count;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_q <= 1'b0;
    end else begin
      parity_q <= queue_parity_inc;
    end
  end

  assign parity_clear = write_strobe && addr_q == 10'h133;

  tmc_clock_gate u_parity_gate (
    .clk         (clk),
    .enable      (parity_clear || parity_q || !rst_n),
    .test_enable (scan_en),
    .gated_clk   (parity_clk)
  );

  always_ff @(posedge parity_clk or negedge rst_n) begin
    if (!rst_n) begin
      parity_count <= 16'd0;
    end else begin
      parity_count <= count_next(parity_clear ? 16'd0 : parity_count, {1'b0, parity_q});
    end
  end

  function automatic logic [15:0] count_next(input logic [15:0] count, input logic [1:0] increment);
    logic [16:0] sum;
    sum = {1'b0, count} + 17'(increment[0]) + 17'(increment[1]);
    return sum[16] ? 16'hFFFF : sum[15:0];
  endfunction

  // READ DATA
  // The frame table answers table_rd_slot one cycle late, and the captured
  // address has been on table_rd_slot for two cycles when READ samples it.
  always_comb begin
    read_value = 32'd0;
    if (addr_q[9:8] == 2'b00) begin
      read_value = {27'd0, table_rd_data};
    end else begin
      case (addr_q[9:4])
        6'h10: read_value = {20'd0, cfg_rate[12*addr_q[3:0] +: 12]};
        6'h11: read_value = {24'd0, burst_value[8*addr_q[3:0] +: 8]};
        6'h12: begin
          case (addr_q[3:0])
            4'h0: read_value = {28'd0, cfg_trcd};
            4'h1: read_value = {28'd0, cfg_trp};
            4'h2: read_value = {28'd0, cfg_tras};
            4'h3: read_value = {27'd0, cfg_trc};
            4'h4: read_value = {28'd0, cfg_twr};
            4'h5: read_value = {26'd0, cfg_trfc};
            4'h6: read_value = {28'd0, cfg_tmrd};
            4'h7: read_value = {16'd0, cfg_trefi};
            default: read_value = 32'd0;
          endcase
        end
        6'h13: begin
          case (addr_q[3:0])
            4'h0: read_value = {31'd0, init_done};
            4'h1: read_value = {16'd0, corrected_count};
            4'h2: read_value = {16'd0, uncorrectable_count};
            4'h3: read_value = {16'd0, parity_count};
            default: read_value = 32'd0;
          endcase
        end
        6'h14: read_value = {23'd0, credit_left_value[9*addr_q[3:0] +: 9]};
        6'h15: read_value = {12'd0, bucket_level[20*addr_q[3:0] +: 20]};
        default: read_value = 32'd0;
      endcase
    end
  end

  tmc_clock_gate u_rdata_gate (
    .clk         (clk),
    .enable      (state == READ),
    .test_enable (scan_en),
    .gated_clk   (rdata_clk)
  );

  // Loaded a cycle before the acknowledge rises and held until the next access
  always_ff @(posedge rdata_clk) begin
    access_rdata <= read_value;
  end

endmodule
