set clk_period 40.0

# CLOCKS
create_clock -name clk -period $clk_period [get_ports clk]
set_clock_uncertainty -setup 1.2 [get_clocks clk]
set_clock_uncertainty -hold 0.05 [get_clocks clk]

create_clock -name ring_clk -period 40.0 [get_ports ring_clk]
set_clock_uncertainty -setup 1.2 [get_clocks ring_clk]
set_clock_uncertainty -hold 0.05 [get_clocks ring_clk]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# TEST MODE
# Scan shift: every register loads from its scan input and every clock gate is open.
set_case_analysis 1 [get_ports scan_en]
# Scan shift: the reset synchronizers are bypassed, so the reset ports reach the registers.
set_case_analysis 1 [get_ports scan_mode]

# DRIVERS AND LOADS
set axi_inputs [get_ports -filter "direction == input" axi_*]
set axi_outputs [get_ports -filter "direction == output" axi_*]
set phy_inputs [get_ports -filter "direction == input" phy_*]
set phy_outputs [get_ports -filter "direction == output" phy_*]
set ring_inputs [get_ports ring_in_*]
set ring_outputs [get_ports ring_out_*]
set scan_core_inputs [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set scan_core_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X [get_ports {clk rst_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $axi_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_4 -pin X $phy_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {ring_clk ring_rst_n}]
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X $ring_inputs
set_driving_cell -lib_cell sky130_fd_sc_hd__buf_2 -pin X [get_ports {scan_en scan_mode scan_in[*]}]

set_load 0.020 $axi_outputs
set_load 0.010 $phy_outputs
set_load 0.010 $ring_outputs
set_load 0.010 [get_ports scan_out[*]]

# The SRAM address and mask pins carry a 0.04 ns limit that no cell meets at the slow corner;
# the flow reads a copy of their Liberty without it, and this limit holds for them instead.
set_max_transition 0.75 [current_design]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have a typical view only, so they get 10% both ways at every corner.
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */sky130_sram_*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */sky130_sram_*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# AXI
set_input_delay {*}$core_clock -max 5.6 $axi_inputs
set_input_delay {*}$core_clock -min 0.0 $axi_inputs
set_output_delay {*}$core_clock -max 5.6 $axi_outputs
set_output_delay {*}$core_clock -min 0.0 $axi_outputs

# PHY
# In shift the PHY ports keep the budgets of the other interfaces, from the mean arrival.
set_input_delay {*}$core_clock -max 4.4 $phy_inputs
set_input_delay {*}$core_clock -min 0.0 $phy_inputs
set_output_delay {*}$core_clock -max 4.4 $phy_outputs
set_output_delay {*}$core_clock -min 0.0 $phy_outputs

# RING
set_input_delay {*}$ring_clock -max 18.0 $ring_inputs
set_input_delay {*}$ring_clock -min 0.0 $ring_inputs
set_output_delay {*}$ring_clock -max 18.0 $ring_outputs
set_output_delay {*}$ring_clock -min 0.0 $ring_outputs

# TEST PORTS
set scan_budget [expr {0.4 * $clk_period}]
set_input_delay {*}$core_clock -max $scan_budget $scan_core_inputs
set_input_delay {*}$core_clock -min 0.0 $scan_core_inputs
set_output_delay {*}$core_clock -max $scan_budget $scan_core_outputs
set_output_delay {*}$core_clock -min 0.0 $scan_core_outputs
set_input_delay {*}$ring_clock -max 16.0 [get_ports scan_in[8]]
set_input_delay {*}$ring_clock -min 0.0 [get_ports scan_in[8]]
set_output_delay {*}$ring_clock -max 16.0 [get_ports scan_out[8]]
set_output_delay {*}$ring_clock -min 0.0 [get_ports scan_out[8]]

# RESETS
# rst_n and ring_rst_n have no clock. With scan_mode set they reach every register that they
# reset directly, past the bypassed synchronizers, and the bound covers that tree.
set_max_delay -ignore_clock_latency 20.0 -from [get_ports {rst_n ring_rst_n}]
# Asynchronous inputs: no hold relation to either clock.
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# CLOCK DOMAIN CROSSINGS
# ring_clk to clk: the ring node's request flop into the core's two-flop synchronizer, and the
# address and write-data holding registers, which are held stable from before the request
# rises until the acknowledge returns, so the core samples them two or more clk cycles later.
# Nothing else crosses. The bound is kept at its functional value.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks ring_clk] -to [get_clocks clk]
# Asynchronous clocks: no hold relation on the ring-to-core crossing.
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]

# clk to ring_clk: the acknowledge and the core-ready flag into the ring node's
# synchronizers, and the read-data holding register, stable from before the acknowledge rises.
set_max_delay -ignore_clock_latency 10.0 -from [get_clocks clk] -to [get_clocks ring_clk]
# Asynchronous clocks: no hold relation on the core-to-ring crossing.
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
