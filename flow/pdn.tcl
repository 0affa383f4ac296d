source $::env(FLOW_DIR)/setup.tcl

# supply nets, the srams' pins included
add_global_connection -net VDD -power -pin_pattern {^VDD$}
add_global_connection -net VDD -pin_pattern {^VDD!$}
add_global_connection -net VDD -pin_pattern {^VDDARRAY!$}
add_global_connection -net VSS -ground -pin_pattern {^VSS$}
add_global_connection -net VSS -pin_pattern {^VSS!$}
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# core grid: Metal1 rails, Metal5 straps over rails, TopMetal1 straps
# TopMetal1 straps are the block's supply pins. TopMetal2 is left to the
# chip, whose straps cross these at a 75.6 um pitch.
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1
add_pdn_ring -grid core -layers {Metal5 TopMetal1} -widths $::ring_width \
  -spacings $::ring_spacing -core_offsets $::ring_offset
add_pdn_stripe -grid core -layer Metal1 -width 0.44 -followpins -extend_to_core_ring
add_pdn_stripe -grid core -layer TopMetal1 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 13.6 \
  -extend_to_core_ring

# Metal5 runs along the rails, so each strap lies exactly on a rail of its
# own net: a VSS and VDD pair every eight rows. A strap of 1.0 um takes the
# same three Metal5 tracks as a narrower one.
set row_height 3.78
set strap_width 1.0
add_pdn_stripe -grid core -layer Metal5 -width $strap_width -spacing [expr {$row_height - $strap_width}] \
  -pitch [expr {8 * $row_height}] -offset [expr {2 * $row_height}] -extend_to_core_ring
add_pdn_connect -grid core -layers {Metal1 TopMetal1}
add_pdn_connect -grid core -layers {Metal5 TopMetal1}

# A stack over the whole length of a rail would wall off Metal2 to Metal4,
# so pdngen joins each rail to its strap with one small stack, which
# flow/pdn_post.tcl repeats along the rail.
add_pdn_connect -grid core -layers {Metal1 Metal5} -max_columns 2

# sram grid: Metal5 across the Metal4 supply pins
# The periphery supply VDD! covers only the 39 um next to the pin edge, so
# the pitch leaves at least two straps of each net over it.
define_pdn_grid -name sram -macro -cells [list $::replay_master $::fft_master $::table_master] \
  -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_stripe -grid sram -layer Metal5 -width 2.0 -spacing 4.0 -pitch 16.0 -offset 4.0
add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}
