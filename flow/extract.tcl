# Extraction of a routed database, in a session of its own
#
# Extraction rewrites each net's wire in the order it reads it, and leaves
# out the router's patches for minimum area. Run inside the flow, it left
# the database of run route-3 with 9,700 Min_Area markers on Metal2 to
# Metal4, so flow/route_post.tcl extracts a copy here and reads the SPEF.
# EXTRACT_CAP_FACTOR, where set, scales every capacitance: the kit's rules
# are nominal, and sign-off takes the slow corner's at 1.12 times them and
# the fast corner's at 0.88 times (eco/revision_b.tcl reads both).
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
if {[info exists ::env(EXTRACT_CAP_FACTOR)] && $::env(EXTRACT_CAP_FACTOR) != 1.0} {
  adjust_rc -cc_factor $::env(EXTRACT_CAP_FACTOR) -gndc_factor $::env(EXTRACT_CAP_FACTOR)
}
write_spef $::env(EXTRACT_SPEF)
