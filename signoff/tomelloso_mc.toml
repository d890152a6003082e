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
