# The chains are ordered on the final global placement. Stitched on the
# placement without pins, whose units lie elsewhere (the mixer's registers
# 700 um further east), the scan nets drew flops out of their units towards
# their chain neighbours: u_mixer.step[3] lay 400 um from its logic, beside
# the dechirper (run placement-6).
source $::env(FLOW_DIR)/scan_stitch.tcl
source $::env(FLOW_DIR)/ties.tcl
source $::env(FLOW_DIR)/port_buffers.tcl
