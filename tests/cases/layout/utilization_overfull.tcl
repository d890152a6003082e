# Usage: CASE_IN=any.odb CASE_OUT=bad.odb openroad -no_init -no_splash -exit utilization_overfull.tcl
# Adds 30,000 unplaced buf_16 cells (about 750,000 um2) to the netlist.
read_db $::env(CASE_IN)
set block [ord::get_db_block]
set master [[ord::get_db] findMaster sky130_fd_sc_hd__buf_16]
for {set i 0} {$i < 30000} {incr i} {
  odb::dbInst_create $block $master "overfull_$i"
}
puts "added 30000 [$master getName]"
write_db $::env(CASE_OUT)
