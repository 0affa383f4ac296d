source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tables.tcl

# Every sram goes to release 2.0's place and orientation in the committed
# table. Every sram has its signal pins on the bottom edge in R0. R0 faces
# them south and MX faces them north, so each row is turned to face its
# channel.
set block [ord::get_db_block]
set placed {}
foreach row [read_table $::env(FLOORPLAN_TABLE)] {
  if {[dict get $row kind] ne "sram"} continue
  set name [dict get $row name]
  set inst [$block findInst $name]
  if {$inst eq "NULL" || [[$inst getMaster] getName] ne [dict get $row master]} {
    utl::error FLW 922 "$::env(FLOORPLAN_TABLE) places $name ([dict get $row master]), which the design does not hold"
  }
  $inst setOrient [dict get $row orient]
  $inst setLocation [to_dbu [dict get $row x0]] [to_dbu [dict get $row y0]]
  $inst setPlacementStatus FIRM
  dict set placed $name 1
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && ![dict exists $placed [$inst getName]]} {
    utl::error FLW 923 "sram [$inst getName] has no place in $::env(FLOORPLAN_TABLE)"
  }
}

lassign [core_box] core_left core_bottom core_right core_top
set fft [srams $::fft_master u_fft]
set replay [srams $::replay_master u_replay]
set table [srams $::table_master u_dechirp]
set history [srams $::table_master u_peak]
foreach {group found expected} [list fft $fft 4 replay $replay 4 table $table 1 history $history 2] {
  if {[llength $found] != $expected} {
    utl::error FLW 920 "found [llength $found] $group srams, expected $expected"
  }
}
lassign $fft f0 f1 f2 f3
lassign $replay r0 r1 r2 r3
lassign $history h0 h1

# Rows are cut across the gaps between neighbours of a row, where the rails
# would otherwise end between two straps with no via of one of the nets.
# They are also cut for one row height above and below every macro, because
# a macro edge off the row grid can leave a row's n-well closer to the
# macro's own than NW.b1 allows (1.6 um under the bin history's H0).
cut_rows -halo_width_x $::macro_gap -halo_width_y 3.78

# keep-outs: a soft blockage around every sram, clipped to the core
set macros [concat $fft $table $replay $history]
foreach inst $macros {
  lassign [inst_box $inst] left bottom right top
  set keep [odb::dbBlockage_create $block \
    [to_dbu [expr {max($core_left, $left - $::keepout)}]] \
    [to_dbu [expr {max($core_bottom, $bottom - $::keepout)}]] \
    [to_dbu [expr {min($core_right, $right + $::keepout)}]] \
    [to_dbu [expr {min($core_top, $top + $::keepout)}]]]
  $keep setSoft
}

# hard blockages in the gaps between neighbours of a row
foreach {west east} [list $table $f0 $f0 $f1 $f2 $f3 $h0 $r0 $r0 $r1 $h1 $r2 $r2 $r3] {
  lassign [inst_box $west] -> west_bottom west_right west_top
  lassign [inst_box $east] east_left east_bottom -> east_top
  odb::dbBlockage_create $block [to_dbu $west_right] [to_dbu [expr {max($west_bottom, $east_bottom)}]] \
    [to_dbu $east_left] [to_dbu [expr {min($west_top, $east_top)}]]
}

foreach inst $macros {
  lassign [inst_box $inst] left bottom right top
  utl::info FLW 921 [format "%-48s %-2s %9.2f %9.2f %9.2f %9.2f" [$inst getName] [$inst getOrient] $left $bottom $right $top]
}
