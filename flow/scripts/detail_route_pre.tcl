source $::env(FLOW_SCRIPTS)/padding.tcl
