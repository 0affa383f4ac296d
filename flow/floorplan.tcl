source $::env(FLOW_DIR)/setup.tcl

# Every sram has its signal pins on the bottom edge in R0. R0 faces them
# south and MX faces them north, so each row is turned to face its channel.
proc place_sram {inst x y orient} {
  $inst setOrient $orient
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus FIRM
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

# fft store: F0 F1 on the south edge facing up, F2 F3 above them facing
# down, flush with the east edge. The table sits west of F0 on the south
# edge, so the channel's west end opens into the middle band.
set fft_width [to_microns [[$f0 getMaster] getWidth]]
set fft_height [to_microns [[$f0 getMaster] getHeight]]
set table_width [to_microns [[$table getMaster] getWidth]]
set f1_x [expr {$core_right - $fft_width}]
set f0_x [expr {$f1_x - $::macro_gap - $fft_width}]
set table_x [expr {$f0_x - $::macro_gap - $table_width}]
set upper_y [expr {$core_bottom + $fft_height + $::fft_channel}]
place_sram $f0 $f0_x $core_bottom MX
place_sram $f1 $f1_x $core_bottom MX
place_sram $f2 $f0_x $upper_y R0
place_sram $f3 $f1_x $upper_y R0
place_sram $table $table_x $core_bottom MX

# replay buffer: R0 R1 on the north edge facing down, R2 R3 below them
# facing up, flush with the east edge, with the bin history at the west end
set replay_width [to_microns [[$r0 getMaster] getWidth]]
set replay_height [to_microns [[$r0 getMaster] getHeight]]
set history_width [to_microns [[$h0 getMaster] getWidth]]
set history_height [to_microns [[$h0 getMaster] getHeight]]
set r1_x [expr {$core_right - $replay_width}]
set r0_x [expr {$r1_x - $::macro_gap - $replay_width}]
set history_x [expr {$r0_x - $::macro_gap - $history_width}]
set top_y [expr {$core_top - $replay_height}]
set lower_y [expr {$top_y - $::replay_channel - $replay_height}]
set history_top_y [expr {$core_top - $history_height}]
set history_lower_y [expr {$lower_y + $replay_height - $history_height}]
place_sram $r0 $r0_x $top_y R0
place_sram $r1 $r1_x $top_y R0
place_sram $r2 $r0_x $lower_y MX
place_sram $r3 $r1_x $lower_y MX
place_sram $h0 $history_x $history_top_y R0
place_sram $h1 $history_x $history_lower_y MX

# Rows are cut across the gaps between neighbours of a row, where the rails
# would otherwise end between two straps with no via of one of the nets.
# They are also cut for one row height above and below every macro, because
# a macro edge off the row grid can leave a row's n-well closer to the
# macro's own than NW.b1 allows (1.6 um under the bin history's H0).
cut_rows -halo_width_x $::macro_gap -halo_width_y 3.78

# keep-outs: a soft blockage around every sram, clipped to the core
set block [ord::get_db_block]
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
