// Queue parity bench: the main bench (tmc_tb) with the parity bit of some stored queue
// words inverted in the queue SRAM's model, so that the refill's parity check and its
// counter are seen to count. The injector is bound into the model of the 512 x 32 macro,
// of which the block has one (the queue), so that it finds the macro in the RTL and in a
// flat netlist alike. It writes the model's array, so it needs a model that has one.
`timescale 1ns/1ps

module tmc_parity_inject (
  input logic       clk0,
  input logic       csb0,
  input logic [8:0] addr0
);

  int every = 0;     // one word in this many written while queue_parity_inject is set
  int written = 0;

  initial begin
    if (!$value$plusargs("inject=%d", every)) every = 0;
  end

  // The macro takes its port-0 pins at the rising edge and writes the word at the
  // falling edge; the refill reads it at a falling edge at least one cycle later. The
  // parity bit is inverted 1 ns after the write.
  always @(posedge clk0) begin
    if (every > 0 && tmc_parity_tb.u_tb.queue_parity_inject && csb0 === 1'b0) begin
      logic [8:0] address;
      address = addr0;
      written++;
      if (written % every == 0) begin
        @(negedge clk0);
        #1;
        sky130_sram_2kbyte_1rw1r_32x512_8.mem[address][0] = ~sky130_sram_2kbyte_1rw1r_32x512_8.mem[address][0];
        tmc_parity_tb.u_tb.queue_parity_flips++;
      end
    end
  end

endmodule

module tmc_parity_tb;
  tmc_tb u_tb ();

  bind sky130_sram_2kbyte_1rw1r_32x512_8 tmc_parity_inject u_parity_inject (
    .clk0  (clk0),
    .csb0  (csb0),
    .addr0 (addr0)
  );

endmodule
