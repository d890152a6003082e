# Usage: HANDOFF_PLATFORM=... HANDOFF_LIBERTY="cells.lib sram.lib ..." HANDOFF_NETLIST=... HANDOFF_SPEF=...
#   HANDOFF_SDC=func.sdc HANDOFF_MODEL_SDC=model.sdc HANDOFF_CORNER=ss_100C_1v60 HANDOFF_MODEL=model.lib
#   openroad -no_init -no_splash -exit model.tcl
set platform $::env(HANDOFF_PLATFORM)

# DESIGN
read_lef $platform/lef/sky130_fd_sc_hd.tlef
read_lef $platform/lef/sky130_fd_sc_hd_merged.lef
foreach lef [glob $platform/sram/*.lef] {
  read_lef $lef
}
foreach liberty $::env(HANDOFF_LIBERTY) {
  read_liberty $liberty
}
read_verilog $::env(HANDOFF_NETLIST)
link_design tomelloso_mc
read_spef $::env(HANDOFF_SPEF)

# CONSTRAINTS
# The model's SDC leaves out set_driving_cell, because write_timing_model would count the
# clock port's driver into every arc. The chip times its own drivers.
set source [open $::env(HANDOFF_SDC)]
set lines [split [read $source] "\n"]
close $source
set kept [lsearch -all -inline -not -regexp $lines {^\s*set_driving_cell\s}]
set sink [open $::env(HANDOFF_MODEL_SDC) w]
puts $sink [join $kept "\n"]
close $sink
puts "model constraints: [expr {[llength $lines] - [llength $kept]}] set_driving_cell lines left out"

unset -nocomplain ::env(FLOW_SCAN_FREE)
set ::clock_tree_built 1
read_sdc $::env(HANDOFF_MODEL_SDC)
report_parasitic_annotation

# MODEL
set corner $::env(HANDOFF_CORNER)
write_timing_model -library_name tomelloso_mc_$corner -cell_name tomelloso_mc $::env(HANDOFF_MODEL)
puts "model: $::env(HANDOFF_MODEL)"
