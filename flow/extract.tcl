# Extraction of a routed database, in a session of its own
#
# Extraction rewrites each net's wire in the order it reads it, and leaves
# out the router's patches for minimum area. Run inside the flow, it left
# the database of run route-3 with 9,700 Min_Area markers on Metal2 to
# Metal4, so the flow extracts a copy here and reads the SPEF.
#
# The kit's rules are nominal. Sign-off times the slow corner with 1.12
# times every capacitance and the fast corner with 0.88 times, by the unit
# line of the SPEF, and so do the corner copies written here
# (EXTRACT_CORNERS, for example "slow:1.12 fast:0.88", next to EXTRACT_SPEF
# as NAME_slow.spef and NAME_fast.spef). EXTRACT_CAP_FACTOR scales
# EXTRACT_SPEF itself the same way.
source [file dirname [info script]]/spef_scale.tcl

read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
set spef $::env(EXTRACT_SPEF)
write_spef $spef

if {[info exists ::env(EXTRACT_CAP_FACTOR)] && $::env(EXTRACT_CAP_FACTOR) != 1.0} {
  scale_spef $spef $spef $::env(EXTRACT_CAP_FACTOR)
}
if {[info exists ::env(EXTRACT_CORNERS)]} {
  foreach entry $::env(EXTRACT_CORNERS) {
    lassign [split $entry :] corner factor
    scale_spef $spef [file rootname $spef]_$corner.spef $factor
  }
}
