source $::env(FLOW_SCRIPTS)/padding.tcl

# ITERATION LIMITS
# The first full pass reaches detailed routing with global-route overflow at the SRAM faces
# (run 6), where the router's default of 64 iterations and five antenna rounds, each a further
# detailed route, would take many hours. It stops after eight iterations and one antenna round,
# and what is left stands in the sign-off report.
set ::env(DETAILED_ROUTE_END_ITERATION) 8
set ::env(MAX_REPAIR_ANTENNAS_ITER_DRT) 1
