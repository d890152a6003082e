source $::env(FLOW_SCRIPTS)/capture.tcl
source $::env(FLOW_SCRIPTS)/scan_stitch.tcl
source $::env(FLOW_SCRIPTS)/fanout_tree.tcl
source $::env(FLOW_SCRIPTS)/port_buffers.tcl
