// Scan clock gate cell for Verilator builds, in place of the PDK's primitive-based model.
module sky130_fd_sc_hd__sdlclkp_1 (
  input  wire CLK,
  input  wire GATE,
  input  wire SCE,
  output wire GCLK
);

  logic enable;

  always_latch begin
    if (!CLK) enable = GATE | SCE;
  end

  assign GCLK = CLK & enable;

endmodule
