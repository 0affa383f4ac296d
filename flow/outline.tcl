source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tables.tcl

# measured areas of the synthesized netlist, without the buffers that ABC
# inserted and the floorplan step removes anyway
remove_buffers
set cell_area 0.0
set scan_area 0.0
set macro_area 0.0
set flops 0
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master]}]
    continue
  }
  set cell_area [expr {$cell_area + [master_area $master]}]
  set twin [scan_twin [$master getName]]
  if {$twin ne ""} {
    set scan_area [expr {$scan_area + [master_area [$db findMaster $twin]] - [master_area $master]}]
    incr flops
  }
}

# Placement adds port buffers, ties and repair buffers on top of the scan
# flops, and the clock tree, hold and slew repair add more up to routing.
# PLACEMENT_GROWTH and ROUTE_GROWTH are the ratios measured on earlier runs.
# With them the report gives the routed utilization to expect on the
# table's core, and the outline that the target utilization would ask for.
set growth [expr {$::env(PLACEMENT_GROWTH) * $::env(ROUTE_GROWTH)}]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set routed_area [expr {($cell_area + $scan_area) * $growth + $macro_area}]
set target_core_area [expr {$routed_area / $utilization}]

# The core sits inside the supply ring, and its sides fall on the site and
# row grid.
set site_width 0.48
set row_height 3.78
set ring [expr {$::ring_offset + 2 * $::ring_width + $::ring_spacing + 1.0}]
set margin_x [expr {ceil($ring / $site_width) * $site_width}]
set margin_y [expr {ceil($ring / $row_height) * $row_height}]

# die of aspect ratio r: (r h - 2 mx) (h - 2 my) = core area
set ratio $::env(TARGET_ASPECT_RATIO)
set a $ratio
set b [expr {-2.0 * ($margin_x + $ratio * $margin_y)}]
set c [expr {4.0 * $margin_x * $margin_y - $target_core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($ratio * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set measured_die [format "%.2f x %.2f" [expr {$core_width + 2 * $margin_x}] [expr {$core_height + 2 * $margin_y}]]

# The outline is release 2.0's, from the committed table, whatever the
# netlist measures: chip integration keeps that abstract. The measured
# outline is only reported.
set die {}
set core {}
foreach row [read_table $::env(FLOORPLAN_TABLE)] {
  if {[dict get $row kind] in {die core}} {
    set [dict get $row kind] [list [dict get $row x0] [dict get $row y0] [dict get $row x1] [dict get $row y1]]
  }
}
if {[llength $die] != 4 || [llength $core] != 4} {
  utl::error FLW 903 "$::env(FLOORPLAN_TABLE) gives no die or no core"
}
lassign $die die_left die_bottom die_right die_top
lassign $core core_left core_bottom core_right core_top
set die_size [format "%.2f x %.2f" [expr {$die_right - $die_left}] [expr {$die_top - $die_bottom}]]
if {$measured_die ne $die_size} {
  utl::warn FLW 902 "measured outline $measured_die um differs from the table's $die_size um"
}
set ::env(DIE_AREA) [join $die]
set ::env(CORE_AREA) [join $core]

set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
  "standard cells, synthesized (um2)" [format %.0f $cell_area] \
  "flip-flops" $flops \
  "scan flop increase (um2)" [format %.0f $scan_area] \
  "growth to the routed database" [format %.3f $growth] \
  "srams (um2)" [format %.0f $macro_area] \
  "core area (um2)" [format %.0f $core_area] \
  "core (um)" [format "%.2f x %.2f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]] \
  "utilization, projected to routing" [format "%.1f%%" [expr {100.0 * $routed_area / $core_area}]] \
  "die, measured (um)" $measured_die \
  "die (um)" $die_size \
  "die aspect ratio" [format %.3f [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]]] {
  puts $report [format "%-36s %s" $label $value]
  puts [format "%-36s %s" $label $value]
}
close $report
