source $::env(FLOW_SCRIPTS)/outline.tcl
source $::env(FLOW_SCRIPTS)/padding.tcl

set block [ord::get_db_block]

# ROOTS
# Each tree has one root, its clock port: clk on the notch edge beside the PHY, ring_clk on
# the west edge with the ring pins. The builder starts at the port, so a port off its edge
# would move the whole trunk.
set shape [outline]
lassign [dict get $shape die] die_x0 die_y0 die_x1 die_y1
lassign [dict get $shape notch] notch_x notch_y
foreach {port edge} {clk notch ring_clk west} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "Clock port $port is missing."
  }
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
  set y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
  if {$edge eq "notch"} {
    set on_edge [expr {abs($x - $notch_x) < 1.0 && $y < $notch_y}]
  } else {
    set on_edge [expr {abs($x - $die_x0) < 1.0}]
  }
  if {!$on_edge} {
    utl::error FLW 921 "Clock port $port at ($x, $y) is not on the $edge edge."
  }
  utl::info FLW 922 "Clock root $port at ([format %.1f $x], [format %.1f $y]) on the $edge edge."
}

# WIRES
# The trunk is routed on met3 (horizontal) and met4 (vertical) only, so the tree is built
# with their mean resistance and capacitance instead of the platform's met3 alone.
set_wire_rc -clock -layers {met3 met4}

# TREE SETTINGS
# A sky130hd clock buffer costs about 0.2 ns at the slow corner, and a met3 or met4 run of
# 600 um adds only a few picoseconds, so the trunk gets a buffer every 600 um, not every
# 120 um: at 120 um the first trial built 21 levels and 6.6 to 9.4 ns of latency. The builder
# treats the clock gates as macros; they are clustered by 8 within 150 um so that gated
# branches start close to their registers. Register sinks are clustered by 24 within 60 um,
# about one logic strip's height. clkbuf_4 is left out: run 8's tree had 189 of them, some
# on 600 um branches near the root (1.05 ns of slew and 1.08 ns of delay at ss on one), which
# split the tree's arrivals by branch. The builder's latency balancing between the macro tree
# (SRAMs and clock gates) and the register tree is off (-no_insertion_delay): on run 11's
# placement it put nine delay buffers, 2 ns at ss, in front of the register tree and left the
# gated branches 1.2 ns early (median register 5.49 ns). Without it the median register is at
# 3.32 ns and the repair after the tree ended at -0.18 ns on one endpoint, against -1.89 ns on
# 1,043; the SRAM pins and the clock gates are then aligned in the post-tree step.
set ::env(CTS_ARGS) [list \
  -root_buf sky130_fd_sc_hd__clkbuf_16 \
  -buf_list {sky130_fd_sc_hd__clkbuf_8 sky130_fd_sc_hd__clkbuf_16} \
  -sink_clustering_enable \
  -sink_clustering_size 24 \
  -sink_clustering_max_diameter 60 \
  -macro_clustering_size 8 \
  -macro_clustering_max_diameter 150 \
  -distance_between_buffers 600 \
  -repair_clock_nets \
  -no_insertion_delay]
utl::info FLW 923 "Clock tree arguments: $::env(CTS_ARGS)"
