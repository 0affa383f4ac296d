set tech [$db getTech]
set units [$block getDefUnits]
set die [$block getDieArea]
set die_box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]]
set metals {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}

# window sizes
# The side clearance is the widest spacing in the Metal1 to Metal5 tables
# (0.60 um, for wide metal at long parallel run), so a wire on the pin's
# track keeps its spacing to the cover however wide the router takes the
# cover to be. The window reaches 1.0 um past the pin's inner end, which
# fits a via on the pin's innermost track with its enclosure and that same
# spacing. A strap window is the strap grown by the TopMetal1 spacing.
set clearance [expr {round(0.60 * $units)}]
set reach [expr {round(1.0 * $units)}]
set strap_clearance [[$tech findLayer TopMetal1] getSpacing]
set bucket [expr {20 * $units}]

proc um {value} {
  return [format %.3f [expr {$value / double($::units)}]]
}

proc clip {box limit} {
  lassign $box xl yl xh yh
  lassign $limit lxl lyl lxh lyh
  return [list [expr {max($xl, $lxl)}] [expr {max($yl, $lyl)}] [expr {min($xh, $lxh)}] [expr {min($yh, $lyh)}]]
}

proc merge {boxes} {
  set sets [odb::new_Polygon90Sets]
  foreach box $boxes {
    $sets push [odb::newSetFromRect {*}$box]
  }
  if {![llength $boxes]} {
    $sets push [odb::newSetFromRect 0 0 0 0]
  }
  return [odb::orSets $sets]
}

proc boxes_of {set} {
  return [lmap rect [odb::getRectangles $set] {
    list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
  }]
}

# windows
# A pin is also opened on the metal above it, because a router that arrives
# on that layer lands its via on the pin and the via's upper enclosure would
# otherwise sit in the cover.
set windows {}
set pins {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  set net [[$bterm getNet] getName]
  set supply [expr {[$bterm getSigType] in {POWER GROUND}}]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
      dict lappend pins $net [list [$layer getName] $xl $yl $xh $yh]
      if {$supply} {
        if {[$layer getName] ne "TopMetal1"} {
          error "supply pin $name has a shape on [$layer getName]"
        }
        set grown [list [expr {$xl - $strap_clearance}] [expr {$yl - $strap_clearance}] \
          [expr {$xh + $strap_clearance}] [expr {$yh + $strap_clearance}]]
        lappend windows [list TopMetal1 $net {*}[clip $grown $die_box]]
        continue
      }
      lassign $die_box dxl dyl dxh dyh
      if {$xl == $dxl} {
        set window [list $dxl [expr {$yl - $clearance}] [expr {$xh + $reach}] [expr {$yh + $clearance}]]
      } elseif {$xh == $dxh} {
        set window [list [expr {$xl - $reach}] [expr {$yl - $clearance}] $dxh [expr {$yh + $clearance}]]
      } elseif {$yh == $dyh} {
        set window [list [expr {$xl - $clearance}] [expr {$yl - $reach}] [expr {$xh + $clearance}] $dyh]
      } elseif {$yl == $dyl} {
        set window [list [expr {$xl - $clearance}] $dyl [expr {$xh + $clearance}] [expr {$yh + $reach}]]
      } else {
        error "pin $name does not touch the die edge"
      }
      set window [clip $window $die_box]
      set above [[[$layer getUpperLayer] getUpperLayer] getName]
      if {[$layer getName] ni $metals || $above ni $metals} {
        error "pin $name on [$layer getName] has no covered layer above"
      }
      lappend windows [list [$layer getName] $net {*}$window] [list $above $net {*}$window]
    }
  }
}

# window index by layer and 20 um bucket
set index {}
set number 0
foreach window $windows {
  lassign $window layer net xl yl xh yh
  for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
    for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
      dict lappend index "$layer $i $j" $number
    }
  }
  incr number
}

# Each metal layer is covered whole but for the windows. Every shape of the
# block that reaches into a window of its layer is cut to the window, and
# the piece becomes pin geometry inside a window of its own net and is
# covered again in any other window.
set pieces {}
proc take {layer net xl yl xh yh} {
  global index windows bucket pieces
  set seen {}
  for {set i [expr {$xl / $bucket}]} {$i <= $xh / $bucket} {incr i} {
    for {set j [expr {$yl / $bucket}]} {$j <= $yh / $bucket} {incr j} {
      if {![dict exists $index "$layer $i $j"]} {
        continue
      }
      foreach number [dict get $index "$layer $i $j"] {
        if {[dict exists $seen $number]} {
          continue
        }
        dict set seen $number 1
        lassign [lindex $windows $number] -> owner wxl wyl wxh wyh
        if {$xl >= $wxh || $xh <= $wxl || $yl >= $wyh || $yh <= $wyl} {
          continue
        }
        set piece [clip [list $xl $yl $xh $yh] [list $wxl $wyl $wxh $wyh]]
        if {$owner eq $net} {
          dict lappend pieces [list own $layer $net] $piece
        } else {
          dict lappend pieces [list cover $layer $net] $piece
        }
      }
    }
  }
}

# via shapes by definition, relative to the via's lower-left corner
set via_shapes {}
proc via_boxes {via} {
  global via_shapes
  set name [$via getName]
  if {![dict exists $via_shapes $name]} {
    set boxes [lmap box [$via getBoxes] {
      list [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
    }]
    set vxl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
    set vyl [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 2}]]
    dict set via_shapes $name [lmap box $boxes {
      lassign $box layer xl yl xh yh
      list $layer [expr {$xl - $vxl}] [expr {$yl - $vyl}] [expr {$xh - $vxl}] [expr {$yh - $vyl}]
    }]
  }
  return [dict get $via_shapes $name]
}

proc take_via {via net x y} {
  foreach box [via_boxes $via] {
    lassign $box layer xl yl xh yh
    take $layer $net [expr {$x + $xl}] [expr {$y + $yl}] [expr {$x + $xh}] [expr {$y + $yh}]
  }
}

# signal wires
set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set wire_shapes 0
foreach net [$block getNets] {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    continue
  }
  set name [$net getName]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $path_shape]} {
      set shape [$path_shape cget -shape]
      incr wire_shapes
      if {[$shape isVia]} {
        take_via [$shape getTechVia] $name [$shape xMin] [$shape yMin]
      } else {
        take [[$shape getTechLayer] getName] $name [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]
      }
    }
  }
}

# special wires
set special_shapes 0
foreach net [$block getNets] {
  set name [$net getName]
  foreach swire [$net getSWires] {
    foreach sbox [$swire getWires] {
      incr special_shapes
      if {[$sbox isVia]} {
        set via [$sbox getTechVia]
        if {$via eq "NULL"} {
          set via [$sbox getBlockVia]
        }
        take_via $via $name [$sbox xMin] [$sbox yMin]
      } else {
        take [[$sbox getTechLayer] getName] $name [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]
      }
    }
  }
}

# cell and sram shapes near a window
# Cells and srams stand in R0, MX, MY or R180, so a shape of the master maps
# onto the instance's box by mirroring alone.
set master_layers {}
set instances 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![dict exists $master_layers $master]} {
    set layers {}
    foreach obstruction [$master getObstructions] {
      lappend layers [[$obstruction getTechLayer] getName]
    }
    foreach mterm [$master getMTerms] {
      foreach mpin [$mterm getMPins] {
        foreach geometry [$mpin getGeometry] {
          if {[$geometry getTechLayer] ne "NULL"} {
            lappend layers [[$geometry getTechLayer] getName]
          }
        }
      }
    }
    dict set master_layers $master [lsort -unique $layers]
  }
  set box [$inst getBBox]
  lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] ixl iyl ixh iyh
  set close 0
  foreach layer [dict get $master_layers $master] {
    for {set i [expr {$ixl / $bucket}]} {$i <= $ixh / $bucket} {incr i} {
      for {set j [expr {$iyl / $bucket}]} {$j <= $iyh / $bucket} {incr j} {
        if {[dict exists $index "$layer $i $j"]} {
          set close 1
        }
      }
    }
  }
  if {!$close} {
    continue
  }
  incr instances
  set orient [$inst getOrient]
  if {$orient ni {R0 MX MY R180}} {
    error "[$inst getName] stands in $orient"
  }
  set flip_x [expr {$orient in {MY R180}}]
  set flip_y [expr {$orient in {MX R180}}]
  set shapes {}
  foreach obstruction [$master getObstructions] {
    lappend shapes [list "" $obstruction]
  }
  foreach mterm [$master getMTerms] {
    set iterm [$inst findITerm [$mterm getName]]
    set net ""
    if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
      set net [[$iterm getNet] getName]
    }
    foreach mpin [$mterm getMPins] {
      foreach geometry [$mpin getGeometry] {
        lappend shapes [list $net $geometry]
      }
    }
  }
  foreach item $shapes {
    lassign $item net shape
    if {[$shape getTechLayer] eq "NULL"} {
      continue
    }
    set xl [$shape xMin]
    set xh [$shape xMax]
    set yl [$shape yMin]
    set yh [$shape yMax]
    if {$flip_x} {
      lassign [list [expr {$ixh - $xh}] [expr {$ixh - $xl}]] xl xh
    } else {
      lassign [list [expr {$ixl + $xl}] [expr {$ixl + $xh}]] xl xh
    }
    if {$flip_y} {
      lassign [list [expr {$iyh - $yh}] [expr {$iyh - $yl}]] yl yh
    } else {
      lassign [list [expr {$iyl + $yl}] [expr {$iyl + $yh}]] yl yh
    }
    take [[$shape getTechLayer] getName] $net $xl $yl $xh $yh
  }
}
foreach fill [$block getFills] {
  set rect [$fill getRect]
  take [[$fill getTechLayer] getName] "" [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}
puts "abstract: $wire_shapes wire and $special_shapes special shapes read,\
  $instances instances near a window"

# open area, pin geometry and covers by layer
# Cut layers get no obstructions. The enclosures of another net's cuts are
# covered on both metal layers, and the metal spacing to them keeps a via
# of the chip farther from the cut than the cut spacing (0.22 um).
set extra {}
set obstructions {}
foreach layer $metals {
  set open {}
  set open_by_net {}
  foreach window $windows {
    lassign $window window_layer net xl yl xh yh
    if {$window_layer eq $layer} {
      lappend open [list $xl $yl $xh $yh]
      dict lappend open_by_net $net [list $xl $yl $xh $yh]
    }
  }
  set blanket [odb::subtractSet [merge [list $die_box]] [merge $open]]

  set covered {}
  dict for {key boxes} $pieces {
    lassign $key kind piece_layer net
    if {$kind ne "cover" || $piece_layer ne $layer} {
      continue
    }
    set cover [merge $boxes]
    if {[dict exists $open_by_net $net]} {
      set cover [odb::subtractSet $cover [merge [dict get $open_by_net $net]]]
    }
    lappend covered {*}[boxes_of $cover]
  }
  set obstruction [boxes_of [odb::orSet $blanket [merge $covered]]]
  dict set obstructions $layer $obstruction
  puts "abstract: $layer [llength $open] windows, [llength $covered] covers\
    of other nets' shapes, [llength $obstruction] obstruction rectangles"

  dict for {key boxes} $pieces {
    lassign $key kind piece_layer net
    if {$kind ne "own" || $piece_layer ne $layer} {
      continue
    }
    set added {}
    foreach box [lsort -unique $boxes] {
      lassign $box xl yl xh yh
      set inside 0
      foreach pin_box [dict get $pins $net] {
        lassign $pin_box pin_layer pxl pyl pxh pyh
        if {$pin_layer eq $layer && $xl >= $pxl && $yl >= $pyl && $xh <= $pxh && $yh <= $pyh} {
          set inside 1
        }
      }
      if {!$inside} {
        lappend added $box
      }
    }
    if {[llength $added]} {
      dict set extra $net $layer $added
    }
  }
}
puts "abstract: [dict size $extra] pins take wire of their own net as extra geometry"

# lef
set file [open $out/$design.lef w]
puts $file "VERSION 5.8 ;\nBUSBITCHARS \"\[\]\" ;\nDIVIDERCHAR \"/\" ;\nUNITS\n  DATABASE MICRONS $units ;\nEND UNITS\n"
puts $file "MACRO $design\n  FOREIGN $design 0 0 ;\n  CLASS BLOCK ;\n  ORIGIN 0 0 ;"
puts $file "  SIZE [um [$die dx]] BY [um [$die dy]] ;"
foreach name [lsort [lmap bterm [$block getBTerms] {$bterm getName}]] {
  set bterm [$block findBTerm $name]
  set net [[$bterm getNet] getName]
  puts $file "  PIN $name\n    DIRECTION [$bterm getIoType] ;\n    USE [$bterm getSigType] ;\n    PORT"
  set by_layer {}
  foreach pin_box [dict get $pins $net] {
    lassign $pin_box layer xl yl xh yh
    dict lappend by_layer $layer [list $xl $yl $xh $yh]
  }
  if {[dict exists $extra $net]} {
    dict for {layer boxes} [dict get $extra $net] {
      dict lappend by_layer $layer {*}$boxes
    }
  }
  dict for {layer boxes} $by_layer {
    puts $file "      LAYER $layer ;"
    foreach box $boxes {
      lassign $box xl yl xh yh
      puts $file "        RECT [um [expr {$xl - [$die xMin]}]] [um [expr {$yl - [$die yMin]}]]\
        [um [expr {$xh - [$die xMin]}]] [um [expr {$yh - [$die yMin]}]] ;"
    }
  }
  puts $file "    END\n  END $name"
}
puts $file "  OBS"
dict for {layer boxes} $obstructions {
  puts $file "    LAYER $layer ;"
  foreach box $boxes {
    lassign $box xl yl xh yh
    puts $file "      RECT [um [expr {$xl - [$die xMin]}]] [um [expr {$yl - [$die yMin]}]]\
      [um [expr {$xh - [$die xMin]}]] [um [expr {$yh - [$die yMin]}]] ;"
  }
}
puts $file "  END\nEND $design\n\nEND LIBRARY"
close $file
