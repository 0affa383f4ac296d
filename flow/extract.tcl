# Extraction of a routed database, in a session of its own
#
# Extraction rewrites each net's wire in the order it reads it, and leaves
# out the router's patches for minimum area. Run inside the flow, it left
# the database of run route-3 with 9,700 Min_Area markers on Metal2 to
# Metal4, so flow/route_post.tcl extracts a copy here and reads the SPEF.
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(EXTRACT_SPEF)
