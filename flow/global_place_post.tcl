source $::env(FLOW_DIR)/ties.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
