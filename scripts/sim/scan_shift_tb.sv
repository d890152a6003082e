`timescale 1ns/1ps

module scan_shift_tb;

  parameter int LENGTH0 = 1;
  parameter int LENGTH1 = 1;
  parameter int LENGTH2 = 1;
  parameter int LENGTH3 = 1;
  parameter int LENGTH4 = 1;
  parameter int LENGTH5 = 1;
  parameter int LENGTH6 = 1;
  parameter int LENGTH7 = 1;
  parameter int LENGTH8 = 1;
  parameter logic [8:0] POLARITY = '0;  // chains with an odd number of inversions
  parameter int MARGIN = 32;

  int LENGTH [9];
  initial LENGTH = '{LENGTH0, LENGTH1, LENGTH2, LENGTH3, LENGTH4, LENGTH5, LENGTH6, LENGTH7, LENGTH8};

  // SHIFT CLOCKS
  // Both clocks run at 40 ns in phase; every chain stays in its own domain.
  logic clk = 1'b0;
  logic ring_clk = 1'b0;
  always #20 clk = ~clk;
  always #20 ring_clk = ~ring_clk;

  logic [8:0] scan_in = '0;
  logic [8:0] scan_out;

  tomelloso_mc dut (
    .clk              (clk),
    .rst_n            (1'b1),
    .axi_awid         (4'd0),
    .axi_awaddr       (32'd0),
    .axi_awlen        (8'd0),
    .axi_awsize       (3'd0),
    .axi_awburst      (2'd0),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_wdata        (128'd0),
    .axi_wstrb        (16'd0),
    .axi_wlast        (1'b0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_bid          (),
    .axi_bresp        (),
    .axi_bvalid       (),
    .axi_bready       (1'b0),
    .axi_arid         (4'd0),
    .axi_araddr       (32'd0),
    .axi_arlen        (8'd0),
    .axi_arsize       (3'd0),
    .axi_arburst      (2'd0),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_rid          (),
    .axi_rdata        (),
    .axi_rresp        (),
    .axi_rlast        (),
    .axi_rvalid       (),
    .axi_rready       (1'b0),
    .phy_cs_n         (),
    .phy_ras_n        (),
    .phy_cas_n        (),
    .phy_we_n         (),
    .phy_cke          (),
    .phy_ba           (),
    .phy_addr         (),
    .phy_wrdata       (),
    .phy_wrdata_en    (),
    .phy_rddata       (144'd0),
    .phy_rddata_valid (1'b0),
    .ring_clk         (ring_clk),
    .ring_rst_n       (1'b1),
    .ring_in_valid    (1'b0),
    .ring_in_data     (16'd0),
    .ring_out_valid   (),
    .ring_out_data    (),
    .scan_en          (1'b1),
    .scan_mode        (1'b1),
    .scan_in          (scan_in),
    .scan_out         (scan_out)
  );

  // FLUSH PATTERN
  // A single one, seven zeros, then 0101..., so an extra or a missing stage moves the one.
  function automatic logic pattern(int step);
    if (step == 0) return 1'b1;
    if (step < 8) return 1'b0;
    return step[0];
  endfunction

  int longest;
  int errors [9];
  int first_bad [9];
  logic [8:0] seen;

  initial begin
    #0;
    longest = 0;
    for (int chain = 0; chain < 9; chain++) begin
      errors[chain] = 0;
      first_bad[chain] = -1;
      if (2 * LENGTH[chain] + MARGIN > longest) longest = 2 * LENGTH[chain] + MARGIN;
    end

    // Sample and drive at the falling edge: after n rising edges, scan_out shows the bit
    // that went in n - LENGTH edges earlier.
    for (int step = 0; step < longest; step++) begin
      @(negedge clk);
      seen = scan_out;
      for (int chain = 0; chain < 9; chain++) begin
        if (step >= LENGTH[chain] && step < 2 * LENGTH[chain] + MARGIN) begin
          if (seen[chain] !== (pattern(step - LENGTH[chain]) ^ POLARITY[chain])) begin
            errors[chain]++;
            if (first_bad[chain] < 0) first_bad[chain] = step;
          end
        end
        scan_in[chain] = step < LENGTH[chain] + MARGIN ? pattern(step) : 1'b0;
      end
    end

    for (int chain = 0; chain < 9; chain++) begin
      if (errors[chain] == 0)
        $display("CHAIN %0d PASS length %0d bits %0d", chain, LENGTH[chain], LENGTH[chain] + MARGIN);
      else
        $display("CHAIN %0d FAIL length %0d mismatches %0d first at shift %0d", chain, LENGTH[chain],
                 errors[chain], first_bad[chain]);
    end
    $finish;
  end

endmodule
