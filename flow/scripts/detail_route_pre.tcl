source $::env(FLOW_SCRIPTS)/padding.tcl

# ITERATION LIMITS
# The first full pass reaches detailed routing with global-route overflow at the SRAM faces
# (run 7). Its first iteration took about 17 minutes on eight threads and left about 50,000
# violations, and each antenna round is a further detailed route, so the pass stops after
# three iterations without antenna repair. What is left stands in the sign-off report.
set ::env(DETAILED_ROUTE_END_ITERATION) 3
set ::env(SKIP_ANTENNA_REPAIR_POST_DRT) 1
