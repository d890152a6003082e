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
# Run 6's tree left 681 overflows after 30 iterations (GRT-0116). On run 8's tree, 1,122 of
# 2,022 lie inside the SRAMs, on 32 nets whose pins stand on opposite faces of a macro (repair
# buffers legalized above and below it, scan links), which the router takes straight across;
# the detailed router takes them round, as on run 7. Every global_route call of the stage, the
# flow's incremental ones too, gets -allow_congestion: an incremental call without it stops on
# the same overflow (GRT-0232) and marks the guides congested, which the detailed router refuses.
#
# PORT BUDGETS
# The SDC sets the port budgets at the tree's mean arrival. On run 8 the routed clock nets moved
# that mean, and the repair after global routing met 652 hold misses at the AXI input registers
# (-0.68 ns) on budgets taken from placement estimates. The SDC is read again on global-route
# parasitics after the first full route, before the flow's repair.
if {[info commands ::tmc_global_route_stock] eq ""} {
  rename ::global_route ::tmc_global_route_stock
  proc ::global_route {args} {
    if {"-allow_congestion" ni $args} {
      lappend args -allow_congestion
    }
    uplevel 1 [list ::tmc_global_route_stock {*}$args]
    if {"-start_incremental" ni $args && "-end_incremental" ni $args && ![info exists ::tmc_budgets_routed]} {
      set ::tmc_budgets_routed 1
      set ::clock_tree_built 1
      estimate_parasitics -global_routing
      read_sdc $::env(TMC_SDC)
      utl::info FLW 941 "Port budgets set again on global-route parasitics."
    }
  }
}

