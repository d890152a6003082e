// Four-state models of the OpenRAM 1rw1r macros with their port names and read timing.
`timescale 1ns/1ps

module sram_1rw1r_model #(
  parameter ADDR_WIDTH = 8
) (
  input                       clk0,
  input                       csb0,
  input                       web0,
  input      [3:0]            wmask0,
  input      [ADDR_WIDTH-1:0] addr0,
  input      [31:0]           din0,
  output reg [31:0]           dout0,
  input                       clk1,
  input                       csb1,
  input      [ADDR_WIDTH-1:0] addr1,
  output reg [31:0]           dout1
);

  localparam DEPTH = 1 << ADDR_WIDTH;

  reg [31:0] mem [0:DEPTH-1];
  reg                  csb0_reg;
  reg                  web0_reg;
  reg [3:0]            wmask0_reg;
  reg [ADDR_WIDTH-1:0] addr0_reg;
  reg [31:0]           din0_reg;
  reg                  csb1_reg;
  reg [ADDR_WIDTH-1:0] addr1_reg;
  integer              word;
  integer              lane;

  // INPUT REGISTERS
  // Outputs go unknown 1 ns after the rising edge, as in the OpenRAM model.
  always @(posedge clk0) begin
    csb0_reg   <= csb0;
    web0_reg   <= web0;
    wmask0_reg <= wmask0;
    addr0_reg  <= addr0;
    din0_reg   <= din0;
    dout0      <= #1 32'bx;
  end

  always @(posedge clk1) begin
    csb1_reg  <= csb1;
    addr1_reg <= addr1;
    dout1     <= #1 32'bx;
  end

  // WRITE
  // An unknown select, enable or address spoils every word it may have written.
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b0 && ^addr0_reg !== 1'bx) begin
      for (lane = 0; lane < 4; lane = lane + 1)
        if (wmask0_reg[lane] === 1'b1)
          mem[addr0_reg][lane*8 +: 8] = din0_reg[lane*8 +: 8];
        else if (wmask0_reg[lane] !== 1'b0)
          mem[addr0_reg][lane*8 +: 8] = 8'bx;
    end else if (csb0_reg !== 1'b1 && web0_reg !== 1'b1) begin
      if (^addr0_reg === 1'bx)
        for (word = 0; word < DEPTH; word = word + 1)
          mem[word] = 32'bx;
      else
        mem[addr0_reg] = 32'bx;
    end
  end

  // READ
  always @(negedge clk0) begin
    if (csb0_reg === 1'b0 && web0_reg === 1'b1)
      dout0 <= #3 (^addr0_reg === 1'bx) ? 32'bx : mem[addr0_reg];
    else if (csb0_reg !== 1'b1 && web0_reg !== 1'b0)
      dout0 <= #3 32'bx;
  end

  always @(negedge clk1) begin
    if (csb1_reg === 1'b0)
      dout1 <= #3 (^addr1_reg === 1'bx) ? 32'bx : mem[addr1_reg];
    else if (csb1_reg !== 1'b1)
      dout1 <= #3 32'bx;
  end

endmodule

module sky130_sram_1kbyte_1rw1r_32x256_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [7:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [7:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_model #(.ADDR_WIDTH(8)) u_model (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0),
    .dout0 (dout0), .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

endmodule

module sky130_sram_2kbyte_1rw1r_32x512_8 (
  input         clk0,
  input         csb0,
  input         web0,
  input  [3:0]  wmask0,
  input  [8:0]  addr0,
  input  [31:0] din0,
  output [31:0] dout0,
  input         clk1,
  input         csb1,
  input  [8:0]  addr1,
  output [31:0] dout1
);

  sram_1rw1r_model #(.ADDR_WIDTH(9)) u_model (
    .clk0 (clk0), .csb0 (csb0), .web0 (web0), .wmask0 (wmask0), .addr0 (addr0), .din0 (din0),
    .dout0 (dout0), .clk1 (clk1), .csb1 (csb1), .addr1 (addr1), .dout1 (dout1)
  );

endmodule
