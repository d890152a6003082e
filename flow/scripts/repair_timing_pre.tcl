source $::env(FLOW_SCRIPTS)/padding.tcl

# DONT-USE CELLS
# The flow's repair after detailed placement sets no dont-use list of its own. On runs 7 and 8
# it sized buffers into probe cells (sky130_fd_sc_hd__probe_p_8, probec_p_8), whose pins reach
# met5, and run 8's global route stopped on one of them (GRT-0029).
set_dont_use $::env(DONT_USE_CELLS)
