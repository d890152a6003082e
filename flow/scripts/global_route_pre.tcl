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
