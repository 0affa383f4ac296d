source $::env(FLOW_DIR)/setup.tcl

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
# PLACEMENT_GROWTH and ROUTE_GROWTH are the ratios measured on earlier runs,
# so that the routed database lands on the target utilization.
set growth [expr {$::env(PLACEMENT_GROWTH) * $::env(ROUTE_GROWTH)}]
set utilization [expr {$::env(TARGET_UTILIZATION) / 100.0}]
set placed_area [expr {($cell_area + $scan_area) * $growth + $macro_area}]
set core_area [expr {$placed_area / $utilization}]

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
set c [expr {4.0 * $margin_x * $margin_y - $core_area}]
set die_height [expr {(-$b + sqrt($b * $b - 4.0 * $a * $c)) / (2.0 * $a)}]
set core_width [expr {round(($ratio * $die_height - 2 * $margin_x) / $site_width) * $site_width}]
set core_height [expr {round(($die_height - 2 * $margin_y) / $row_height) * $row_height}]
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

# The outline was frozen with the RTL. A netlist that moves the measured
# outline keeps the frozen one, and the report shows both.
set measured_die [format "%.2f x %.2f" $die_width $die_height]
if {[info exists ::env(FROZEN_DIE)] && $::env(FROZEN_DIE) ne ""} {
  lassign $::env(FROZEN_DIE) die_width die_height
  set core_width [expr {$die_width - 2 * $margin_x}]
  set core_height [expr {$die_height - 2 * $margin_y}]
  if {$measured_die ne [format "%.2f x %.2f" $die_width $die_height]} {
    utl::warn FLW 902 "measured outline $measured_die um differs from the frozen $die_width x $die_height um"
  }
}

# the two sram sandwiches must fit side by side with the middle band
set table [$db findMaster $::table_master]
set fft [$db findMaster $::fft_master]
set replay [$db findMaster $::replay_master]
set south_row [expr {[to_microns [$table getWidth]] + 2 * [to_microns [$fft getWidth]] + 2 * $::macro_gap}]
set north_row [expr {[to_microns [$table getWidth]] + 2 * [to_microns [$replay getWidth]] + 2 * $::macro_gap}]
set stack [expr {2 * [to_microns [$fft getHeight]] + $::fft_channel \
  + 2 * [to_microns [$replay getHeight]] + $::replay_channel + 2 * $::keepout}]
if {$core_width < $south_row || $core_width < $north_row || $core_height < $stack} {
  utl::error FLW 901 [format "core %.1f x %.1f um cannot hold the sram rows (%.1f and %.1f um wide, %.1f um tall)" \
    $core_width $core_height $south_row $north_row $stack]
}

set ::env(DIE_AREA) [format "0 0 %.2f %.2f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.2f %.2f %.2f %.2f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

set report [open $::env(REPORTS_DIR)/outline.txt w]
foreach {label value} [list \
  "standard cells, synthesized (um2)" [format %.0f $cell_area] \
  "flip-flops" $flops \
  "scan flop increase (um2)" [format %.0f $scan_area] \
  "growth to the routed database" [format %.3f $growth] \
  "srams (um2)" [format %.0f $macro_area] \
  "core area (um2)" [format %.0f [expr {$core_width * $core_height}]] \
  "core (um)" [format "%.2f x %.2f" $core_width $core_height] \
  "die, measured (um)" $measured_die \
  "die (um)" [format "%.2f x %.2f" $die_width $die_height] \
  "die aspect ratio" [format %.3f [expr {$die_width / $die_height}]]] {
  puts $report [format "%-36s %s" $label $value]
  puts [format "%-36s %s" $label $value]
}
close $report
