# Metal3 pads of the rail-to-strap stacks
# The two-cut Metal1 to Metal5 stack leaves a Metal3 pad of 0.70 x 0.20 um,
# 0.14 um2 against the 0.144 um2 minimum area (M3.d). Each pad is made
# 0.21 um tall, centred on its rail's track, which keeps the 0.21 um spacing
# to a wire on the next track.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set layer [[ord::get_db_tech] findLayer Metal3]
set min_area [expr {0.144 * $dbu * $dbu}]
set half_height [expr {round(0.105 * $dbu)}]

set patched 0
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    set existing {}
    set pads {}
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "Metal2"} continue
        foreach shape [$via getBoxes] {
          if {[$shape getTechLayer] ne $layer} continue
          set area [expr {double([$shape getDX]) * [$shape getDY]}]
          if {$area >= $min_area} continue
          lassign [$box getViaXY] x y
          lappend pads [list [expr {$x + [$shape xMin]}] [expr {$x + [$shape xMax]}] $y]
        }
      } elseif {[$box getTechLayer] eq $layer} {
        lappend existing [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    foreach pad $pads {
      lassign $pad x_low x_high y
      set rect [list $x_low [expr {$y - $half_height}] $x_high [expr {$y + $half_height}]]
      if {$rect in $existing} continue
      odb::dbSBox_create $swire $layer {*}$rect STRIPE
      lappend existing $rect
      incr patched
    }
  }
}
utl::info FLW 974 "$patched Metal3 pads of rail stacks enlarged to the minimum area"
