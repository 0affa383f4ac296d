source $::env(FLOW_DIR)/ties.tcl
source $::env(FLOW_DIR)/scan_swap.tcl
