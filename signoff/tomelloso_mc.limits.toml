kind = "block"
kit = "sky130hd"
cells = 66000

[[corner]]
name = "ss_100C_1v60"
role = "slow"

[[corner]]
name = "tt_025C_1v80"
role = "typical"

[[corner]]
name = "ff_n40C_1v95"
role = "fast"

[[timing.clock]]
name = "clk"
modes = ["func"]
period_ns = 12.5
uncertainty_ns = [0.05, 0.375]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.clock]]
name = "ring_clk"
modes = ["func", "shift"]
period_ns = 40.0
uncertainty_ns = [0.05, 1.2]

[[timing.port]]
name = "axi_*"
modes = ["func"]
input_ns = [0.0, 5.6]
output_ns = [0.0, 5.6]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 20

# The PHY sends clk, the SDRAM clock divided by two, and launches and captures on it at the notch pin.
[[timing.port]]
name = "phy_*"
modes = ["func"]
input_ns = [0.0, 4.4]
output_ns = [0.0, 4.4]
driver = "sky130_fd_sc_hd__buf_4"
load_ff = 10
against = "pin"

[[timing.port]]
name = "ring_in_*"
modes = ["func"]
input_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[[timing.port]]
name = "ring_out_*"
modes = ["func"]
output_ns = [0.0, 18.0]
driver = "sky130_fd_sc_hd__buf_2"
load_ff = 10

[limits]
ir_drop_pct = 3

[routing]
top_layer = "met4"
top_supply_layer = "met5"

[power]
macro_mw.sky130_sram_1kbyte_1rw1r_32x256_8 = 8.0
macro_mw.sky130_sram_2kbyte_1rw1r_32x512_8 = 8.0

[[goal]]
figure = "bench_min_rowhit_bus_busy_pct"
min = 90.0

[[goal]]
figure = "bench_max_idle_request_latency_cycles"
max = 12

[[goal]]
figure = "bench_max_reserved_slot_shortfall"
max = 0

# Outline at RTL freeze: the 3:2 bounding box (3,260 x 2,174 um) that 46% utilization over
# the L-shaped core gives for the frozen RTL.
[[goal]]
figure = "die_area_um2"
max = 7087240
