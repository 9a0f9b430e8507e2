source $::env(FLOW_SCRIPTS)/scan_enable_tree.tcl
source $::env(FLOW_SCRIPTS)/fanout_tree.tcl
