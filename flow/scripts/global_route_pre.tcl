source $::env(FLOW_SCRIPTS)/padding.tcl

# CLOCK NET RULES
# The tree builder gave its nets a double-width, double-spacing rule. On run 3b's tree the
# global router disabled it net by net in rounds of five extra iterations (GRT-0273 on
# clknet_0_clk, the head and frame-table gated clocks) and had not finished after 100 rounds.
# The trunk keeps to met3 and met4 through the layer range; the rule itself is taken off.
set cleared 0
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    incr cleared
  }
}
utl::info FLW 940 "Non-default rule taken off $cleared nets before global routing."

# CONGESTION LEFT TO THE DETAILED ROUTER
# Run 6's tree left 681 overflows after 30 iterations (GRT-0116), most of them where the AXI
# band's horizontal wires meet the north row's top face. The first full pass goes on to detailed
# routing with them. Every global_route call of the stage, the flow's incremental ones too, gets
# -allow_congestion: an incremental call without it stops on the same overflow (GRT-0232) and
# marks the guides congested, which the detailed router refuses.
if {[info commands ::tmc_global_route_stock] eq ""} {
  rename ::global_route ::tmc_global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::tmc_global_route_stock {*}$args]
  }
}

# Antenna repair after global routing inserted 1,302 diodes on run 7 and then spent over
# half an hour rerouting nets around the overflow that cannot clear (updateDirtyRoutes), so
# antennas are repaired after detailed routing only.
set ::env(MAX_REPAIR_ANTENNAS_ITER_GRT) ""
