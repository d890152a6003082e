`timescale 1ns/1ps

module reset_x_tb;

  parameter int CYCLES = 1000;  // clk cycles after the release of rst_n

  // CLOCKS
  // ring_clk starts off the edges of clk, as in the bench.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #6.25 clk = ~clk;
  initial begin
    #3.7;
    forever #20 ring_clk = ~ring_clk;
  end

  // RESETS
  // Both start unknown, fall at 1 ns and stay low for their minimum lengths (4 cycles of
  // their own clocks), so every flop sees a falling reset edge.
  logic rst_n = 1'bx;
  logic ring_rst_n = 1'bx;
  logic core_released = 1'b0;
  logic ring_released = 1'b0;
  initial begin
    #1 rst_n = 1'b0;
    ring_rst_n = 1'b0;
    #50 rst_n = 1'b1;
    core_released = 1'b1;
    #110 ring_rst_n = 1'b1;
    ring_released = 1'b1;
  end

  logic         axi_awready;
  logic         axi_wready;
  logic [3:0]   axi_bid;
  logic [1:0]   axi_bresp;
  logic         axi_bvalid;
  logic         axi_arready;
  logic [3:0]   axi_rid;
  logic [127:0] axi_rdata;
  logic [1:0]   axi_rresp;
  logic         axi_rlast;
  logic         axi_rvalid;
  logic         phy_cs_n;
  logic         phy_ras_n;
  logic         phy_cas_n;
  logic         phy_we_n;
  logic         phy_cke;
  logic [1:0]   phy_ba;
  logic [13:0]  phy_addr;
  logic [143:0] phy_wrdata;
  logic         phy_wrdata_en;
  logic         ring_out_valid;
  logic [15:0]  ring_out_data;
  logic [8:0]   scan_out;

  tomelloso_mc dut (
    .clk              (clk),
    .rst_n            (rst_n),
    .axi_awid         (4'd0),
    .axi_awaddr       (32'd0),
    .axi_awlen        (8'd0),
    .axi_awsize       (3'd0),
    .axi_awburst      (2'd0),
    .axi_awvalid      (1'b0),
    .axi_awready      (axi_awready),
    .axi_wdata        (128'd0),
    .axi_wstrb        (16'hffff),
    .axi_wlast        (1'b0),
    .axi_wvalid       (1'b0),
    .axi_wready       (axi_wready),
    .axi_bid          (axi_bid),
    .axi_bresp        (axi_bresp),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (1'b0),
    .axi_arid         (4'd0),
    .axi_araddr       (32'd0),
    .axi_arlen        (8'd0),
    .axi_arsize       (3'd0),
    .axi_arburst      (2'd0),
    .axi_arvalid      (1'b0),
    .axi_arready      (axi_arready),
    .axi_rid          (axi_rid),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .axi_rlast        (axi_rlast),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (1'b0),
    .phy_cs_n         (phy_cs_n),
    .phy_ras_n        (phy_ras_n),
    .phy_cas_n        (phy_cas_n),
    .phy_we_n         (phy_we_n),
    .phy_cke          (phy_cke),
    .phy_ba           (phy_ba),
    .phy_addr         (phy_addr),
    .phy_wrdata       (phy_wrdata),
    .phy_wrdata_en    (phy_wrdata_en),
    .phy_rddata       (144'd0),
    .phy_rddata_valid (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (ring_rst_n),
    .ring_in_valid    (1'b0),
    .ring_in_data     (16'd0),
    .ring_out_valid   (ring_out_valid),
    .ring_out_data    (ring_out_data),
    .scan_en          (1'b0),
    .scan_mode        (1'b0),
    .scan_in          (9'd0),
    .scan_out         (scan_out)
  );

  // CHECKS
  // Outputs are sampled at the falling edge of clk, half a cycle after they change.
  int errors = 0;
  int cycle = 0;
  int commands = 0;
  logic [31:0] reported = '0;

  task automatic check(int index, string name, logic known);
    if (known !== 1'b1) begin
      errors++;
      if (!reported[index]) begin
        reported[index] = 1'b1;
        $display("XCHECK FAIL %s unknown at %0.2f ns, cycle %0d after release", name, $realtime, cycle);
      end
    end
  endtask

  function automatic logic known(logic [143:0] value, int width);
    for (int bit_index = 0; bit_index < width; bit_index++)
      if (value[bit_index] !== 1'b0 && value[bit_index] !== 1'b1) return 1'b0;
    return 1'b1;
  endfunction

  initial begin
    @(posedge clk);
    while (!core_released) begin
      @(negedge clk);
      check(1, "phy_cs_n high in reset", phy_cs_n === 1'b1);
    end

    while (cycle < CYCLES) begin
      @(negedge clk);
      cycle++;
      check(2, "phy_cs_n", known(phy_cs_n, 1));
      check(3, "phy_ras_n", known(phy_ras_n, 1));
      check(4, "phy_cas_n", known(phy_cas_n, 1));
      check(5, "phy_we_n", known(phy_we_n, 1));
      check(6, "phy_cke", known(phy_cke, 1));
      check(7, "phy_ba", known(phy_ba, 2));
      check(8, "phy_addr", known(phy_addr, 14));
      check(9, "phy_wrdata_en", known(phy_wrdata_en, 1));
      check(10, "axi_awready", known(axi_awready, 1));
      check(11, "axi_wready", known(axi_wready, 1));
      check(12, "axi_arready", known(axi_arready, 1));
      check(13, "axi_bvalid", known(axi_bvalid, 1));
      check(14, "axi_rvalid", known(axi_rvalid, 1));
      check(15, "scan_out", known(scan_out, 9));
      if (axi_bvalid === 1'b1) begin
        check(16, "axi_bid", known(axi_bid, 4));
        check(17, "axi_bresp", known(axi_bresp, 2));
      end
      if (axi_rvalid === 1'b1) begin
        check(18, "axi_rid", known(axi_rid, 4));
        check(19, "axi_rresp", known(axi_rresp, 2));
        check(20, "axi_rlast", known(axi_rlast, 1));
      end
      if (ring_released) check(21, "ring_out_valid", known(ring_out_valid, 1));
      if (phy_cs_n === 1'b0) commands++;
    end

    if (errors == 0)
      $display("XCHECK PASS cycles %0d commands %0d", cycle, commands);
    else
      $display("XCHECK FAIL unknown samples %0d", errors);
    $finish;
  end

endmodule
