include = "signoff/tomelloso_mc.limits.toml"
design = "design.json"

[files]
synth = "build/flow/results/sky130hd/tomelloso_mc/base/1_2_yosys.v"
odb = "build/flow/results/sky130hd/tomelloso_mc/base/6_final.odb"
gds = "build/flow/results/sky130hd/tomelloso_mc/base/6_final.gds"

[[macro]]
name = "sky130_sram_1kbyte_1rw1r_32x256_8"

[[macro]]
name = "sky130_sram_2kbyte_1rw1r_32x512_8"

[[mode]]
name = "func"
sdc = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/shift.sdc"]

# PORT BUDGETS OUTSIDE THE LOCKED LIST
# Scan and clock/reset ports in func, and every interface in shift, where the
# interfaces keep their func budgets against the 40 ns clocks.
[[timing.port]]
name = "scan_in[8]"
modes = ["func", "shift"]
input_ns = [0.0, 16.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out[8]"
modes = ["func", "shift"]
output_ns = [0.0, 16.0]
load_ff = 10

[[timing.port]]
name = "scan_in*"
modes = ["func", "shift"]
input_ns = [0.0, 5.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "scan_out*"
modes = ["func", "shift"]
output_ns = [0.0, 5.0]
load_ff = 10

[[timing.port]]
name = "scan_*"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "clk"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "rst_n"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_clk"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_rst_n"
modes = ["func", "shift"]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "axi_*"
modes = ["shift"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

[[timing.port]]
name = "phy_*"
modes = ["shift"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10

[[timing.port]]
name = "ring_in_*"
modes = ["shift"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["shift"]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

# CROSSINGS
[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core_reset.meta", "u_core_reset.released"]
reason = "core reset pin, asserted asynchronously and released through the core reset synchronizer"

[[crossing]]
scheme = "reset"
from = ["ring_rst_n"]
to = ["u_ring_reset.meta", "u_ring_reset.released"]
reason = "ring reset pin, asserted asynchronously and released through the ring reset synchronizer"

[[crossing]]
scheme = "synchroniser"
from = ["u_ring_node.access_req", "u_config.access_ack", "u_config.core_ready"]
reason = "four-phase request and acknowledge of a ring access, and the core-ready flag, each through a two-flop synchronizer"

[[crossing]]
scheme = "qualified"
from = ["u_ring_node.access_addr", "u_ring_node.access_wdata", "u_ring_node.access_write"]
reason = "holding registers of a ring access, stable from before the request rises until the acknowledge returns; the core takes them only after its synchronized request"

[[crossing]]
scheme = "qualified"
from = ["u_config.access_rdata"]
reason = "read-data holding register, stable from before the acknowledge rises; the ring node takes it only after its synchronized acknowledge"

# STRUCTURE
[[allow]]
what = "constant_output"
names = ["axi_bresp[0]", "axi_rresp[0]"]
reason = "responses are OKAY or SLVERR only, so the low bit of the response code is always 0"

[[allow]]
what = "constant_output"
names = ["phy_cke"]
reason = "the SDRAM clock enable is 1 at all times, in reset too (no power-down mode)"

[[allow]]
what = "unread_input"
names = ["axi_wstrb"]
reason = "every write stores its whole line, so the write strobes are not used"

# SCAN
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "the scan chains are stitched after global placement; the RTL ties the scan outputs low"

# SRAM PINS
[[timing.macro_pin]]
name = ["*.u_macro/addr0", "*.u_macro/addr1", "*.u_macro/wmask0"]
reason = "the SRAM view limits these pins to a 0.04 ns transition that no cell meets at the slow corner; the SDC's 0.75 ns limit holds for them"

# QUEUE PARITY BENCH
# The main bench reaches the design through its ports only, which cannot corrupt a
# stored queue word; this bench inverts stored parity bits in the SRAM model.
[[extra_bench]]
top = "tmc_parity_tb"
files = ["tb/tmc_tb_pkg.sv", "tb/tmc_sdram_model.sv", "tb/tmc_ref_model.sv", "tb/tmc_tb.sv", "tb/tmc_parity_tb.sv"]
plusargs = ["+test=queue_parity +inject=3"]
