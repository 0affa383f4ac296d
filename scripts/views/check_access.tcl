set file $::env(CHECK_FILE)
set reference [read [open $::env(CHECK_REFERENCE)]]
set design [dict get $reference design]
set ports [dict get $reference ports]
set supplies [dict get $reference supplies]
set start [clock seconds]

proc verdict {ok detail} {
  puts "verdict [expr {$ok ? "ok" : "FAIL"}] $detail"
  exit [expr {!$ok}]
}

proc attempt {label command} {
  if {[catch {uplevel #0 $command} message]} {
    verdict 0 "$label: $message"
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
read_lef -tech $platform/lef/sg13g2_tech.lef
read_lef -library $platform/lef/sg13g2_stdcell.lef
attempt read_lef [list read_lef -library $file]
set db [ord::get_db]
set tech [$db getTech]
set units [$tech getDbUnitsPerMicron]
set master [$db findMaster $design]
if {$master eq "NULL"} {
  verdict 0 "no macro $design"
}

# test top
# The block sits a whole number of Metal3 pitches (0.42 um) above the top's
# origin, so its west and east pins lie on the top's tracks, but half a
# Metal2 and Metal4 pitch (0.24 um) off in x, as a chip grid need not line
# up with the block. Routes then have to run into the pin windows, while a
# crossing track on the block's edge would let them stop at the edge.
set margin_x [expr {round(40.56 * $units)}]
set margin_y [expr {round(40.32 * $units)}]
set width [expr {[$master getWidth] + 2 * $margin_x}]
set height [expr {[$master getHeight] + 2 * $margin_y}]
set chip [odb::dbChip_create $db $tech]
set top [odb::dbBlock_create $chip ${design}_access]
$top setDieArea [odb::new_Rect 0 0 $width $height]
foreach lib [$db getLibs] {
  if {[$lib findSite CoreSite] ne "NULL"} {
    set site [$lib findSite CoreSite]
  }
}
set rows [expr {($height - 2 * [$site getHeight]) / [$site getHeight]}]
set sites [expr {($width - 2 * [$site getWidth]) / [$site getWidth]}]
for {set index 0} {$index < $rows} {incr index} {
  odb::dbRow_create $top row_$index $site [$site getWidth] [expr {($index + 1) * [$site getHeight]}] \
    [expr {$index % 2 ? "MX" : "R0"}] HORIZONTAL $sites [$site getWidth]
}
source $::env(PROJECT_ROOT)/flow/tracks.tcl

set block [odb::dbInst_create $top $master block]
$block setLocation $margin_x $margin_y
$block setPlacementStatus FIRM

# one top-level pin facing each block pin, on the same layer and track
set signals {}
foreach mterm [$master getMTerms] {
  set name [$mterm getName]
  if {[$mterm getSigType] in {POWER GROUND}} {
    continue
  }
  lappend signals $name
  set edge {}
  foreach mpin [$mterm getMPins] {
    foreach box [$mpin getGeometry] {
      set layer [$box getTechLayer]
      if {$layer eq "NULL"} {
        continue
      }
      lassign [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]] xl yl xh yh
      set depth_x [expr {$xh - $xl}]
      set depth_y [expr {$yh - $yl}]
      if {$xl == 0} {
        set edge [list $layer 0 [expr {$yl + $margin_y}] $depth_x [expr {$yh + $margin_y}]]
      } elseif {$xh == [$master getWidth]} {
        set edge [list $layer [expr {$width - $depth_x}] [expr {$yl + $margin_y}] $width [expr {$yh + $margin_y}]]
      } elseif {$yh == [$master getHeight]} {
        set edge [list $layer [expr {$xl + $margin_x}] [expr {$height - $depth_y}] [expr {$xh + $margin_x}] $height]
      } elseif {$yl == 0} {
        set edge [list $layer [expr {$xl + $margin_x}] 0 [expr {$xh + $margin_x}] $depth_y]
      } else {
        continue
      }
      break
    }
    if {[llength $edge]} {
      break
    }
  }
  if {![llength $edge]} {
    verdict 0 "pin $name has no shape on the block's edge"
  }
  set net [odb::dbNet_create $top $name]
  set bterm [odb::dbBTerm_create $net $name]
  $bterm setIoType [$mterm getIoType]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin {*}$edge
  $bpin setPlacementStatus FIRM
  [$block findITerm $name] connect $net
}
if {[lsort $signals] ne $ports} {
  verdict 0 "[llength $signals] signal pins, the database has [llength $ports]"
}
puts "access: [llength $signals] nets from the top's edge to the block's pins"

foreach net $supplies {
  if {[$master findMTerm $net] eq "NULL"} {
    verdict 0 "no supply pin $net"
  }
}

# supply grid over the block
# TopMetal2 pairs at the block's own pitch of 75.6 um, VDD centred 33.6 um
# and VSS 38.0 um above the block's lower edge, as the chip grid is assumed
# to lie in sign-off's IR-drop analysis.
add_global_connection -net VDD -inst_pattern block -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern block -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name block -macro -instances block -starts_with POWER -grid_over_boundary
add_pdn_stripe -grid block -layer TopMetal2 -width 2.2 -spacing 2.2 -pitch 75.6 -offset 33.6
add_pdn_connect -grid block -layers {TopMetal1 TopMetal2}
attempt pdngen pdngen

# routing
set_routing_layers -signal Metal2-Metal5
attempt global_route global_route
attempt detailed_route {detailed_route -droute_end_iter 20 -verbose 0}
set violations [drt::detailed_route_num_drvs]

# via boxes by definition, relative to the via's lower-left corner
set via_shapes {}
proc via_boxes {via} {
  global via_shapes
  set name [$via getName]
  if {![dict exists $via_shapes $name]} {
    set boxes [lmap box [$via getBoxes] {
      list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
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

# the block's obstructions in the top's frame
# The router takes a pin at its edge, or runs into it, even where the
# abstract covers the pin, and reports nothing. Every route is therefore
# held to the layer's spacing from the obstructions here.
lassign [$block getLocation] block_x block_y
set covers {}
foreach box [$master getObstructions] {
  dict lappend covers [[$box getTechLayer] getName] [list [expr {[$box xMin] + $block_x}] \
    [expr {[$box yMin] + $block_y}] [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}]]
}

proc crowds {layer xl yl xh yh} {
  global covers tech
  if {![dict exists $covers $layer]} {
    return 0
  }
  set spacing [[$tech findLayer $layer] getSpacing]
  foreach cover [dict get $covers $layer] {
    lassign $cover cxl cyl cxh cyh
    set dx [expr {max($cxl - $xh, $xl - $cxh, 0)}]
    set dy [expr {max($cyl - $yh, $yl - $cyh, 0)}]
    if {$dx * $dx + $dy * $dy < $spacing * $spacing} {
      return 1
    }
  }
  return 0
}

# Each net is traced through its own metal: wire segments and via
# enclosures that overlap or touch on a layer are joined, a via joins its
# two enclosures, and the net is connected only if the top pin and the
# block pin end up in one group.
proc root_of {parents item} {
  while {[lindex $parents $item] != $item} {
    set item [lindex $parents $item]
  }
  return $item
}

set paths [odb::new_dbWirePathItr]
set path [odb::new_dbWirePath]
set path_shape [odb::new_dbWirePathShape]
set connected 0
set opens {}
set crowded {}
foreach name $signals {
  set net [$top findNet $name]
  set shapes {}
  set links {}
  foreach box [[lindex [[$net get1stBTerm] getBPins] 0] getBoxes] {
    lappend shapes [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] top]
  }
  foreach mpin [[$master findMTerm $name] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend shapes [list [$box getTechLayer] [expr {[$box xMin] + $block_x}] [expr {[$box yMin] + $block_y}] \
          [expr {[$box xMax] + $block_x}] [expr {[$box yMax] + $block_y}] block]
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {![$shape isVia]} {
          lappend shapes [list [$shape getTechLayer] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax] wire]
          continue
        }
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getVia]
        }
        set first [llength $shapes]
        foreach box [via_boxes $via] {
          lassign $box layer xl yl xh yh
          if {[$layer getType] eq "ROUTING"} {
            lappend shapes [list $layer [expr {[$shape xMin] + $xl}] [expr {[$shape yMin] + $yl}] \
              [expr {[$shape xMin] + $xh}] [expr {[$shape yMin] + $yh}] wire]
          }
        }
        for {set item [expr {$first + 1}]} {$item < [llength $shapes]} {incr item} {
          lappend links [list $first $item]
        }
      }
    }
  }
  foreach shape $shapes {
    lassign $shape layer xl yl xh yh kind
    if {$kind eq "wire" && [crowds [$layer getName] $xl $yl $xh $yh]} {
      lappend crowded $name
      break
    }
  }
  set parents {}
  for {set item 0} {$item < [llength $shapes]} {incr item} {
    lappend parents $item
  }
  for {set i 0} {$i < [llength $shapes]} {incr i} {
    lassign [lindex $shapes $i] layer xl yl xh yh
    for {set j [expr {$i + 1}]} {$j < [llength $shapes]} {incr j} {
      lassign [lindex $shapes $j] other oxl oyl oxh oyh
      if {$layer eq $other && $xl <= $oxh && $oxl <= $xh && $yl <= $oyh && $oyl <= $yh} {
        lappend links [list $i $j]
      }
    }
  }
  foreach link $links {
    lassign $link i j
    set i [root_of $parents $i]
    set j [root_of $parents $j]
    if {$i != $j} {
      lset parents $i $j
    }
  }
  set groups {}
  for {set item 0} {$item < [llength $shapes]} {incr item} {
    dict lappend groups [lindex $shapes $item 5] [root_of $parents $item]
  }
  set joined 0
  if {[dict exists $groups top] && [dict exists $groups block]} {
    foreach group [dict get $groups top] {
      if {$group in [dict get $groups block]} {
        set joined 1
      }
    }
  }
  if {$joined} {
    incr connected
  } else {
    lappend opens $name
  }
}
puts "access: $connected of [llength $signals] nets connected, $violations violations,\
  [llength $crowded] nets closer to an obstruction than the layer's spacing"
if {[llength $opens]} {
  puts "open: [join $opens {, }]"
}
if {[llength $crowded]} {
  puts "crowded: [join $crowded {, }]"
}

# Every strap of the block must take at least one TopVia2 whose TopMetal1
# enclosure, grown by the TopMetal1 spacing, stays clear of the block's
# TopMetal1 obstructions.
set top_metal [$tech findLayer TopMetal1]
set straps {}
set unfed {}
foreach net $supplies {
  set landings {}
  foreach swire [[$top findNet $net] getSWires] {
    foreach sbox [$swire getWires] {
      if {![$sbox isVia]} {
        continue
      }
      set via [$sbox getTechVia]
      if {$via eq "NULL"} {
        set via [$sbox getBlockVia]
      }
      foreach box [via_boxes $via] {
        lassign $box layer xl yl xh yh
        if {$layer eq $top_metal} {
          lappend landings [list [expr {[$sbox xMin] + $xl}] [expr {[$sbox yMin] + $yl}] \
            [expr {[$sbox xMin] + $xh}] [expr {[$sbox yMin] + $yh}]]
        }
      }
    }
  }
  set clear {}
  foreach landing $landings {
    lassign $landing xl yl xh yh
    if {![crowds TopMetal1 {*}$landing]} {
      lappend clear $landing
    }
  }
  set total 0
  set fed 0
  foreach mpin [[$master findMTerm $net] getMPins] {
    foreach box [$mpin getGeometry] {
      if {[$box getTechLayer] ne $top_metal} {
        continue
      }
      incr total
      set sxl [expr {[$box xMin] + $block_x}]
      set sxh [expr {[$box xMax] + $block_x}]
      set syl [expr {[$box yMin] + $block_y}]
      set syh [expr {[$box yMax] + $block_y}]
      foreach landing $clear {
        lassign $landing xl yl xh yh
        if {$xl >= $sxl && $xh <= $sxh && $yl >= $syl && $yh <= $syh} {
          incr fed
          break
        }
      }
    }
  }
  puts "access: $net [llength $landings] TopVia2, [llength $clear] clear of obstructions, $fed of $total straps fed"
  lappend straps "$net $fed of $total"
  if {!$total || $fed < $total} {
    lappend unfed $net
  }
}

set seconds [expr {[clock seconds] - $start}]
set summary "$connected of [llength $signals] nets connected, $violations violations,\
  [llength $crowded] nets against an obstruction, straps fed through TopVia2: [join $straps {, }]"
if {[llength $opens] || $violations || [llength $crowded] || [llength $unfed]} {
  verdict 0 "$summary ($seconds s)"
}
verdict 1 "$summary ($seconds s)"
