# Metal1 to Metal5 stacks along the rails under the core Metal5 straps
# pdngen leaves one stack at the middle of each overlap. Copies of it are
# placed every 37.8 um, half the TopMetal1 pitch, midway between the
# TopMetal1 straps and on the Metal2 track grid, so that every such rail
# has twice the stacks of a rail that meets TopMetal1 directly.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set stack_pitch [expr {round(37.8 * $dbu)}]
set track_pitch [expr {round(0.48 * $dbu)}]
set strap_height [expr {round(1.0 * $dbu)}]
set end_margin [expr {round(2.0 * $dbu)}]
set strap_clearance [expr {round(5.0 * $dbu)}]

# topmetal1 straps of both nets
set top_straps {}
foreach name {VDD VSS} {
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "TopMetal1"} continue
      if {[$box getDY] < 100 * $dbu || [$box getDX] != round(2.2 * $dbu)} continue
      lappend top_straps [list [$box xMin] [$box xMax]]
    }
  }
}
set top_straps [lsort -integer -index 0 $top_straps]
if {[llength $top_straps] < 2} {
  utl::error FLW 970 "no TopMetal1 straps found for the rail stacks"
}
set phase [expr {([lindex $top_straps 1 0] + [lindex $top_straps 0 1] + $stack_pitch) / 2}]

set added 0
set rails 0
foreach name {VDD VSS} {
  set net [$block findNet $name]

  # rails, core straps and pdngen's own stacks of this net
  set rail_shapes {}
  set straps {}
  set stacks {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [$box getBlockVia]
        if {$via eq "NULL"} continue
        dict lappend stacks [$box getViaXY] [list $swire $via [$box getWireShapeType]]
        continue
      }
      set layer [[$box getTechLayer] getName]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      if {$layer eq "Metal1"} {
        dict lappend rail_shapes $y [list [$box xMin] [$box xMax]]
      } elseif {$layer eq "Metal5" && [$box getDY] == $strap_height} {
        lappend straps [list $y [$box xMin] [$box xMax]]
      }
    }
  }

  foreach strap $straps {
    lassign $strap y strap_min strap_max
    if {![dict exists $rail_shapes $y]} {
      utl::error FLW 971 "core Metal5 strap of $name at y [expr {double($y) / $dbu}] lies over no rail"
    }

    # the stack that pdngen placed on this rail
    set template {}
    set placed {}
    dict for {point vias} $stacks {
      lassign $point x stack_y
      if {$stack_y != $y || [llength $vias] != 4} continue
      set template $vias
      lappend placed $x
    }
    if {$template eq ""} {
      utl::error FLW 972 "rail of $name at y [expr {double($y) / $dbu}] has no Metal1 to Metal5 stack"
    }
    incr rails

    foreach span [dict get $rail_shapes $y] {
      set low [expr {max([lindex $span 0], $strap_min) + $end_margin}]
      set high [expr {min([lindex $span 1], $strap_max) - $end_margin}]
      set start [expr {$phase + (($low - $phase) / $stack_pitch) * $stack_pitch}]
      for {set x $start} {$x <= $high} {incr x $stack_pitch} {
        set x [expr {round(double($x) / $track_pitch) * $track_pitch}]
        if {$x < $low || $x > $high} continue
        set clear 1
        foreach strap_span $top_straps {
          if {$x > [lindex $strap_span 0] - $strap_clearance && $x < [lindex $strap_span 1] + $strap_clearance} {
            set clear 0
            break
          }
        }
        foreach other $placed {
          if {abs($x - $other) < $strap_clearance} {
            set clear 0
          }
        }
        if {!$clear} continue
        foreach entry $template {
          lassign $entry swire via type
          odb::dbSBox_create $swire $via $x $y $type
        }
        incr added
      }
    }
  }
}
utl::info FLW 973 "added $added Metal1 to Metal5 stacks on $rails rails under core Metal5 straps"

# Metal3 pads of the stacks
# The two-cut Metal1 to Metal5 stack leaves a Metal3 pad of 0.70 x 0.20 um,
# 0.14 um2 against the 0.144 um2 minimum area (M3.d). Each pad, pdngen's own
# and the copies, is made 0.21 um tall, centred on its rail's track, which
# keeps the 0.21 um spacing to a wire on the next track.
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
