// 512-word by 32-bit SRAM with one write port and one registered read port.
module tmc_sram_512x32 (
  input  logic        clk,
  input  logic        wr_en,
  input  logic [8:0]  wr_addr,
  input  logic [31:0] wr_data,
  input  logic        rd_en,
  input  logic [8:0]  rd_addr,
  output logic [31:0] rd_data
);

  logic [31:0] macro_dout;

  // Port 0 writes whole words, port 1 reads. A port 1 read of the word that
  // port 0 writes in the same cycle returns undefined data, so callers avoid it.
  sky130_sram_2kbyte_1rw1r_32x512_8 u_macro (
    .clk0   (clk),
    .csb0   (~wr_en),
    .web0   (1'b0),
    .wmask0 (4'hF),
    .addr0  (wr_addr),
    .din0   (wr_data),
    .dout0  (),
    .clk1   (clk),
    .csb1   (~rd_en),
    .addr1  (rd_addr),
    .dout1  (macro_dout)
  );

  // The macro drives dout1 only after the falling edge, so the word is
  // captured at the next rising edge with nothing in front of the flop.
  always_ff @(posedge clk) begin
    rd_data <= macro_dout;
  end

endmodule
