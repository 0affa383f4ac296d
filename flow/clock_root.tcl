source $::env(FLOW_DIR)/setup.tcl

# The clock root is the middle of the band between the two sram
# sandwiches, at the die's centre line. Every clock gate sits there with its
# enable flop and the inverter between them, so the gates see the clock at
# one point and the enables stay short. Detailed placement legalizes them.
set block [ord::get_db_block]
set fft [srams $::fft_master u_fft]
set replay [srams $::replay_master u_replay]
set band_bottom [expr {[lindex [inst_box [lindex $fft 3]] 3] + $::keepout}]
set band_top [expr {[lindex [inst_box [lindex $replay 3]] 1] - $::keepout}]
set die [$block getDieArea]
set root_x [expr {[to_microns [expr {[$die xMin] + [$die xMax]}]] / 2}]
set root_y [expr {($band_bottom + $band_top) / 2}]

proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# root gates only; leaf gates stay beside their registers
set gates {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1" && [string match u_power.* [$inst getName]]} {
    lappend gates [list [$inst getName] $inst]
  }
}
if {[llength $gates] != 12} {
  utl::error FLW 940 "found [llength $gates] root clock gates, expected 12"
}

# two rows of six gates, each followed by its inverter and enable flop
set column_pitch 30.0
set row_pitch [expr {4 * 3.78}]
set index 0
foreach entry [lsort -dictionary -index 0 $gates] {
  set gate [lindex $entry 1]
  set x [expr {$root_x + ($index % 6 - 2.5) * $column_pitch}]
  set y [expr {$root_y + ($index / 6 - 0.5) * $row_pitch}]
  set cluster [list $gate]
  set inverter [output_driver [[$gate findITerm GATE] getNet]]
  if {$inverter ne "" && ![[$inverter getMaster] isSequential]} {
    lappend cluster $inverter
    set flop [output_driver [[$inverter findITerm A] getNet]]
    if {$flop ne "" && [string match u_power.* [$flop getName]]} {
      lappend cluster $flop
    }
  }
  set offset 0.0
  foreach inst $cluster {
    $inst setLocation [to_dbu [expr {$x + $offset}]] [to_dbu $y]
    $inst setPlacementStatus PLACED
    set offset [expr {$offset + [to_microns [[$inst getMaster] getWidth]] + 0.48}]
  }
  utl::info FLW 941 [format "%-40s at %7.1f %7.1f with %d cells" [$gate getName] $x $y [llength $cluster]]
  incr index
}
