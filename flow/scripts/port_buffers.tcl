# PORT BUFFERS FOR CONSTANT INPUTS
# buffer_ports leaves out every input under case analysis, and scan_mode is held at 0 in func.
# On run 20 the scan_mode port drove its loads (two mux2_8 selects among them) over an
# unbuffered net, the worst slew pin of the sign-off report at ss, and the repair steps, which
# start from a cell's output, never reached it. The port gets a buffer at its pin here, after
# global placement, so that the repair that follows can size and split the net.
set block [ord::get_db_block]
foreach name {scan_mode} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    utl::error FLW 960 "Port buffers: port $name or its net not found."
  }
  set net [$bterm getNet]
  set loads [llength [$net getITerms]]
  if {$loads == 0} {
    utl::error FLW 961 "Port buffers: port $name drives no cell."
  }
  set box [$bterm getBBox]
  set unit [$block getDbUnitsPerMicron]
  set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $unit}]
  set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
  # The buffer stands inside the core: the port's pin lies on the die edge.
  set core [$block getCoreArea]
  set x [expr {min(max($x, [$core xMin] / double($unit) + 2.0), [$core xMax] / double($unit) - 2.0)}]
  set y [expr {min(max($y, [$core yMin] / double($unit) + 2.0), [$core yMax] / double($unit) - 2.0)}]
  insert_buffer -buffer_cell sky130_fd_sc_hd__buf_4 -net [get_nets [$net getName]] \
    -location [list $x $y] -buffer_name ${name}_port_buffer -net_name ${name}_buffered
  utl::info FLW 962 "Port buffers: $name buffered at ($x, $y) um ahead of $loads loads."
}
