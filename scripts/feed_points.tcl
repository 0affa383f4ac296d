# Feed points for the static drop analysis: where the chip's TopMetal2
# straps cross the block's TopMetal1 straps. The chip grid is taken as pairs
# of VDD and VSS straps at the block's own 75.6 um pitch and spacing.
read_db $::env(FEED_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set pitch 75.6
set first [expr {[$core yMin] / double($dbu) + 13.6 + 1.1}]
set offsets {VDD 0.0 VSS 4.4}
set lists {}

foreach net_name {VDD VSS} {
  set columns {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach wire [$swire getWires] {
      if {[$wire isVia] || [[$wire getTechLayer] getName] ne "TopMetal1"} continue
      if {[$wire getDY] < 10 * [$wire getDX]} continue
      # ring sides run outside the core
      if {[$wire xMin] < [$core xMin] || [$wire xMax] > [$core xMax]} continue
      lappend columns [list [expr {([$wire xMin] + [$wire xMax]) / 2.0 / $dbu}] \
        [expr {[$wire yMin] / double($dbu)}] [expr {[$wire yMax] / double($dbu)}]]
    }
  }
  set points {}
  foreach column [lsort -real -index 0 -unique $columns] {
    lassign $column x bottom top
    for {set y [expr {$first + [dict get $offsets $net_name]}]} {$y < $top} {set y [expr {$y + $pitch}]} {
      if {$y > $bottom} {
        lappend points [format {["TopMetal1", %.2f, %.2f]} $x $y]
      }
    }
  }
  dict set lists $net_name $points
  puts "$net_name: [llength $columns] straps, [llength $points] feed points"
}

# written to a file, since lines printed by the tool can interleave with
# its own messages
set out [open $::env(FEED_OUT) w]
dict for {net_name points} $lists {
  puts $out "sources.$net_name = \["
  for {set index 0} {$index < [llength $points]} {incr index 4} {
    puts $out "  [join [lrange $points $index [expr {$index + 3}]] {, }],"
  }
  puts $out "\]"
}
close $out
