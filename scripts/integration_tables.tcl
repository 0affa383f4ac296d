proc fail {message} {
  puts "integration tables: $message"
  exit 1
}

foreach name {ROUTED_DB OUT RUN_NAME} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set run $::env(RUN_NAME)
set out $::env(OUT)
file delete -force $out
if {![file readable $::env(ROUTED_DB)]} {
  fail "cannot read $::env(ROUTED_DB)"
}
read_db $::env(ROUTED_DB)
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]

# Ports in the order of the manual's pin table, and the srams of the
# floorplan. Either list must change with the design, never silently.
set port_order {
  clk rst_n
  adc_i adc_q adc_strobe agc_gain
  evt_valid evt_ready evt_data
  rpl_req_valid rpl_req_ready rpl_req_start rpl_req_count rpl_valid rpl_ready rpl_data rpl_last rpl_err
  apb_pclk apb_presetn apb_paddr apb_psel apb_penable apb_pwrite apb_pwdata apb_prdata apb_pready apb_pslverr
  test_mode scan_en scan_in scan_out
}
set sram_names {
  u_dechirp.u_table.u_macro
  u_fft.u_store0.u_macro u_fft.u_store1.u_macro u_fft.u_store2.u_macro u_fft.u_store3.u_macro
  u_peak.u_hist0.u_macro u_peak.u_hist1.u_macro
  u_replay.u_bank0.u_macro u_replay.u_bank1.u_macro u_replay.u_bank2.u_macro u_replay.u_bank3.u_macro
}
set pin_edges {west north east}

# self-test: one thing taken out of the database in memory
if {[info exists ::env(SELFTEST_REMOVE)]} {
  set die [$block getDieArea]
  switch $::env(SELFTEST_REMOVE) {
    west-pins {
      foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
          if {[[$bpin getBBox] xMin] == [$die xMin] && [$bterm getSigType] eq "SIGNAL"} {
            odb::dbBPin_destroy $bpin
          }
        }
      }
    }
    sram {
      odb::dbInst_destroy [$block findInst u_fft.u_store2.u_macro]
    }
    straps {
      foreach bpin [[$block findBTerm VDD] getBPins] {
        odb::dbBPin_destroy $bpin
      }
    }
    default {
      fail "SELFTEST_REMOVE must be west-pins, sram or straps"
    }
  }
  puts "self-test: $::env(SELFTEST_REMOVE) removed from $::env(ROUTED_DB)"
}

# formatting
proc um {value} {
  return [expr {double($value) / $::dbu}]
}

proc grouped {value {decimals 2}} {
  set text [format "%.${decimals}f" $value]
  regexp {^(-?\d+)(.*)$} $text -> whole fraction
  regsub -all {\d(?=(\d{3})+$)} $whole {&,} whole
  return $whole$fraction
}

# 40.00 -> 40, 2.20 -> 2.2, or 5.00 -> 5.0 with one decimal kept
proc trimmed {value {keep 0}} {
  set text [format %.2f $value]
  while {[regexp {\.\d*0$} $text] && [string length [lindex [split $text .] 1]] > $keep} {
    set text [string range $text 0 end-1]
  }
  return [string trimright $text .]
}

proc spoken {items} {
  if {[llength $items] <= 1} {
    return [join $items]
  }
  return "[join [lrange $items 0 end-1] {, }] and [lindex $items end]"
}

proc position_range {items} {
  set items [lsort -integer $items]
  if {[lindex $items end] - [lindex $items 0] == [llength $items] - 1} {
    if {[llength $items] == 1} {
      return [lindex $items 0]
    }
    return "[lindex $items 0] to [lindex $items end]"
  }
  return [spoken $items]
}

set text {}
proc emit {args} {
  foreach line $args {
    lappend ::text $line
  }
}

proc part {name} {
  emit ".. part: $name" ""
}

proc table {title header rows} {
  emit [string trimright ".. list-table:: $title"] "   :header-rows: 1" ""
  foreach row [linsert $rows 0 $header] {
    set mark "*"
    foreach cell $row {
      emit [string trimright "   $mark - $cell"]
      set mark " "
    }
  }
  emit ""
}

set die [$block getDieArea]
set core [$block getCoreArea]
lassign [list [um [$die xMin]] [um [$die yMin]] [um [$die xMax]] [um [$die yMax]]] die_left die_bottom die_right die_top
lassign [list [um [$core xMin]] [um [$core yMin]] [um [$core xMax]] [um [$core yMax]]] core_left core_bottom core_right core_top

# cells
# Fill, tap and decap cells are left out, antenna diodes and tie cells
# count. Utilization is that area and the srams' over the core.
set cells 0
set cell_area 0.0
set sram_area 0.0
set srams {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set sram_area [expr {$sram_area + $area}]
    lappend srams $inst
  } elseif {[$master getType] ni {CORE_SPACER CORE_WELLTAP} && ![string match *decap* [$master getName]]
      && ![string match *fill* [$master getName]]} {
    incr cells
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set utilization [expr {100.0 * ($cell_area + $sram_area) / $core_area}]

# rows
set row_lines {}
set sites {}
foreach row [$block getRows] {
  dict set row_lines [[$row getBBox] yMin] 1
  dict set sites [[$row getSite] getName] [um [[$row getSite] getHeight]]
}
if {[dict size $sites] != 1} {
  fail "rows of more than one site: [dict keys $sites]"
}
lassign $sites site row_height

# layers
# Signal layers carry wire segments, patches or pins of signal nets. A layer
# that only supply shapes use holds the straps, and one that nothing uses is
# left to the chip.
set routing_layers {}
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING"} {
    dict set routing_layers [$layer getName] [$layer getRoutingLevel]
  }
}
set signal_layers {}
set opcodes {}
foreach name {PATH JUNCTION SHORT VWIRE POINT POINT_EXT VIA TECH_VIA RECT ITERM BTERM RULE END_DECODE} {
  dict set opcodes [set ::odb::dbWireDecoder_$name] $name
}
set decoder [odb::new_dbWireDecoder]
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  $decoder begin $wire
  set started 0
  while {[set opcode [dict get $opcodes [$decoder next]]] ne "END_DECODE"} {
    switch $opcode {
      PATH - JUNCTION - SHORT - VWIRE {
        set layer [[$decoder getLayer] getName]
        set started [expr {$opcode ne "PATH"}]
      }
      POINT - POINT_EXT {
        if {$started} {
          dict set signal_layers $layer 1
        }
        set started 1
      }
      VIA - TECH_VIA {
        set layer [[$decoder getLayer] getName]
        set started 1
      }
      RECT {
        dict set signal_layers [[$decoder getLayer] getName] 1
      }
    }
  }
}
odb::delete_dbWireDecoder $decoder

set cell_layers {}
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getMaster] 1
}
foreach master [dict keys $masters] {
  foreach obstruction [$master getObstructions] {
    if {[$obstruction getTechLayer] ne "NULL"} {
      dict set cell_layers [[$obstruction getTechLayer] getName] 1
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach shape [$mpin getGeometry] {
        if {[$shape getTechLayer] ne "NULL"} {
          dict set cell_layers [[$shape getTechLayer] getName] 1
        }
      }
    }
  }
}

set supply_layers {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} continue
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia]} continue
      dict set supply_layers [[$shape getTechLayer] getName] 1
    }
  }
}
foreach bterm [$block getBTerms] {
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set name [[$box getTechLayer] getName]
      if {[$bterm getSigType] in {POWER GROUND}} {
        dict set supply_layers $name 1
      } else {
        dict set signal_layers $name 1
      }
    }
  }
}

proc layer_range {names} {
  set levels {}
  foreach name $names {
    dict set levels [dict get $::routing_layers $name] $name
  }
  set sorted [lsort -integer [dict keys $levels]]
  set ordered {}
  foreach level $sorted {
    lappend ordered [dict get $levels $level]
  }
  if {[llength $ordered] > 2 && [lindex $sorted end] - [lindex $sorted 0] == [llength $sorted] - 1} {
    return "[lindex $ordered 0] to [lindex $ordered end]"
  }
  return [spoken $ordered]
}

set inner_layers {}
set strap_layers {}
set free_layers {}
dict for {name level} $routing_layers {
  if {[dict exists $signal_layers $name] || [dict exists $cell_layers $name]} {
    lappend inner_layers $name
  } elseif {[dict exists $supply_layers $name]} {
    lappend strap_layers $name
  } else {
    lappend free_layers $name
  }
}
set routed_layers {}
foreach name [dict keys $signal_layers] {
  if {[dict exists $routing_layers $name]} {
    lappend routed_layers $name
  }
}
if {[llength $free_layers] == 0} {
  fail "every routing layer holds shapes of the block, none is left to the chip"
}
if {[llength $strap_layers] == 0} {
  fail "no layer carries the supply alone"
}

# signal pins
set pins {}
set ports {}
set unplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set boxes {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      lappend boxes $box
    }
  }
  if {![regexp {^(\w+)\[(\d+)\]$} $name -> base bit]} {
    set base $name
    set bit ""
  }
  dict lappend ports $base $name
  if {[llength $boxes] != 1} {
    lappend unplaced $name
    continue
  }
  set box [lindex $boxes 0]
  if {[$box xMin] == [$die xMin]} {
    set edge west
  } elseif {[$box xMax] == [$die xMax]} {
    set edge east
  } elseif {[$box yMax] == [$die yMax]} {
    set edge north
  } elseif {[$box yMin] == [$die yMin]} {
    set edge south
  } else {
    fail "pin of $name lies on no edge of the die"
  }
  if {$edge in {west east}} {
    set centre [um [expr {([$box yMin] + [$box yMax]) / 2.0}]]
    set across [um [$box getDY]]
    set depth [um [$box getDX]]
  } else {
    set centre [um [expr {([$box xMin] + [$box xMax]) / 2.0}]]
    set across [um [$box getDX]]
    set depth [um [$box getDY]]
  }
  dict set pins $name [dict create base $base bit $bit edge $edge centre $centre \
    layer [[$box getTechLayer] getName] across $across depth $depth \
    direction [string map {INPUT in OUTPUT out INOUT inout} [$bterm getIoType]]]
}

set edge_pins {west {} north {} east {} south {}}
dict for {name pin} $pins {
  dict with pin {
    dict lappend edge_pins $edge [list $centre $name]
  }
}
foreach edge $pin_edges {
  if {[llength [dict get $edge_pins $edge]] == 0} {
    fail "no signal pins on the $edge edge"
  }
}
if {[llength $unplaced] > 0} {
  fail "ports without exactly one pin shape: [join $unplaced {, }]"
}
foreach base [dict keys $ports] {
  if {$base ni $port_order} {
    fail "port $base is not in the manual's pin table"
  }
}
foreach base $port_order {
  if {![dict exists $ports $base]} {
    fail "port $base of the manual's pin table is not in the database"
  }
}

# positions along each edge, from the south or from the west
dict for {edge list} $edge_pins {
  set position 0
  foreach item [lsort -real -index 0 $list] {
    dict set pins [lindex $item 1] position [incr position]
  }
}

# scan chains
proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate\w*|inv)_\d+$} $master]
}

# port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set steps 0} {$steps < 100 && $net ne "NULL"} {incr steps} {
    set port [input_port $net]
    if {$port ne ""} {
      return $port
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
  }
  return ""
}

# Each chain is traced from its scan_out pin back to its scan_in pin, in at
# Q and out at SCD of each scan flop, through the output gate on the input
# that scan_en does not drive.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set chains {}
set chained 0
for {set index 0} {[$block findBTerm "scan_out\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops 0
  set clock ""
  for {set steps 0} {1} {incr steps} {
    if {$net eq "NULL" || $steps > 1000000} {
      fail "scan chain $index is open after $flops flops"
    }
    set port [input_port $net]
    if {$port ne ""} {
      if {$port ne "scan_in\[$index\]"} {
        fail "scan chain $index reaches port $port"
      }
      break
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      fail "scan chain $index: net [$net getName] has no driver"
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match sg13g2_sdf* $master] && [[$iterm getMTerm] getName] eq "Q"} {
      if {$clock eq ""} {
        set clock [source_port [[$inst findITerm CLK] getNet]]
      }
      incr flops
      set net [[$inst findITerm SCD] getNet]
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_and2_* $master] && $flops == 0} {
      set a [[$inst findITerm A] getNet]
      set b [[$inst findITerm B] getNet]
      if {[source_port $b] eq "scan_en"} {
        set net $a
      } elseif {[source_port $a] eq "scan_en"} {
        set net $b
      } else {
        fail "scan chain $index leaves through [$inst getName], which scan_en does not enable"
      }
    } else {
      fail "scan chain $index passes [$inst getName] ($master)"
    }
  }
  if {$clock eq ""} {
    fail "scan chain $index has no clock port"
  }
  lappend chains [list $index $clock $flops]
  incr chained $flops
}
if {[llength $chains] == 0} {
  fail "no scan chains"
}
if {$chained != $scan_flops} {
  fail "[expr {$scan_flops - $chained}] of $scan_flops scan flops are in no chain"
}

# supply pins
# Vertical shapes of a supply pin inside the core are straps, those in the
# margin are the sides of the ring.
set straps {}
set ring_sides {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] ni {POWER GROUND}} continue
  set net [[$bterm getNet] getName]
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [[$box getTechLayer] getName]
      if {$layer ni $strap_layers || [$box getDY] < 10 * [$box getDX]} {
        fail "supply pin of $net on $layer at [um [$box xMin]], [um [$box yMin]] is no vertical strap"
      }
      set shape [list [um [expr {([$box xMin] + [$box xMax]) / 2.0}]] [um [$box getDX]] \
        [um [$box yMin]] [um [$box yMax]] $layer]
      if {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax]} {
        dict lappend straps $net $shape
      } elseif {[$box xMax] <= [$core xMin] || [$box xMin] >= [$core xMax]} {
        dict lappend ring_sides $net $shape
      } else {
        fail "supply pin of $net at x = [um [$box xMin]] crosses the core edge"
      }
    }
  }
}
foreach net {VDD VSS} {
  if {![dict exists $straps $net]} {
    fail "no [spoken $strap_layers] straps on $net"
  }
  if {[llength [dict get $straps $net]] < 2} {
    fail "one [spoken $strap_layers] strap on $net, which gives no pitch"
  }
  if {![dict exists $ring_sides $net] || [llength [dict get $ring_sides $net]] != 2} {
    fail "$net has no ring side on each of the west and east margins"
  }
}

proc same {values what} {
  foreach value $values {
    if {abs($value - [lindex $values 0]) > 0.0015} {
      fail "$what differ: [lsort -real -unique $values]"
    }
  }
  return [lindex $values 0]
}

set strap_rows {}
foreach net [dict keys $straps] {
  set columns [lsort -real -index 0 [dict get $straps $net]]
  set widths {}
  set bottoms {}
  set tops {}
  set steps {}
  set previous ""
  foreach column $columns {
    lassign $column centre width bottom top
    lappend widths $width
    lappend bottoms $bottom
    lappend tops $top
    if {$previous ne ""} {
      lappend steps [expr {$centre - $previous}]
    }
    set previous $centre
  }
  set first [lindex $columns 0 0]
  set pitch [same $steps "pitches of the $net straps"]
  dict set strap_rows $net [dict create first $first last [lindex $columns end 0] count [llength $columns] \
    pitch $pitch width [same $widths "widths of the $net straps"] \
    bottom [same $bottoms "lower ends of the $net straps"] top [same $tops "upper ends of the $net straps"]]
}
set strap_nets {}
foreach net [lsort -real -index 1 [lmap net [dict keys $strap_rows] {list $net [dict get $strap_rows $net first]}]] {
  lappend strap_nets [lindex $net 0]
}
lassign $strap_nets west_net east_net
set west [dict get $strap_rows $west_net]
set east [dict get $strap_rows $east_net]
set strap_width [same [list [dict get $west width] [dict get $east width]] "strap widths of $west_net and $east_net"]
set pitch [same [list [dict get $west pitch] [dict get $east pitch]] "strap pitches of $west_net and $east_net"]
set pair [expr {[dict get $east first] - [dict get $west first]}]
if {$pair >= $pitch / 2} {
  fail "$west_net and $east_net straps are not in pairs"
}

set ring_rows {}
foreach net [dict keys $ring_sides] {
  set sides [lsort -real -index 0 [dict get $ring_sides $net]]
  lassign [lindex $sides 0] west_centre west_width west_bottom west_top
  lassign [lindex $sides 1] east_centre east_width east_bottom east_top
  lappend ring_rows [list $net $west_centre $east_centre [same [list $west_width $east_width] "widths of the $net ring sides"] \
    [same [list $west_bottom $east_bottom] "lower ends of the $net ring sides"] \
    [same [list $west_top $east_top] "upper ends of the $net ring sides"]]
}
set ring_rows [lsort -real -index 1 $ring_rows]
set ring_bottom [lindex $ring_rows 0 4]
set ring_top [lindex $ring_rows 0 5]
foreach net $strap_nets {
  if {[dict get $strap_rows $net bottom] > $ring_bottom || [dict get $strap_rows $net top] < $ring_top} {
    fail "the $net straps do not run the height of the ring"
  }
}

# ring closing under the pins
set ring_closing {}
set closing_layers {}
foreach row $ring_rows {
  set net [lindex $row 0]
  set spans {}
  foreach swire [[$block findNet $net] getSWires] {
    foreach shape [$swire getWires] {
      if {[$shape isVia] || [$shape getWireShapeType] ne "RING" || [$shape getDX] < [$shape getDY]} continue
      if {[$shape yMax] > [$core yMin] && [$shape yMin] < [$core yMax]} {
        fail "$net ring side at y = [um [$shape yMin]] lies over the core"
      }
      lappend spans [list [um [$shape yMin]] [um [$shape yMax]] [[$shape getTechLayer] getName]]
    }
  }
  if {[llength $spans] != 2} {
    fail "$net ring has [llength $spans] horizontal sides"
  }
  dict set ring_closing $net [lsort -real -index 0 $spans]
  foreach span $spans {
    dict set closing_layers [lindex $span 2] 1
  }
}
set closing_layers [dict keys $closing_layers]

# srams
set sram_rows {}
foreach inst $srams {
  lappend sram_rows [list [$inst getName] [[$inst getMaster] getName] [$inst getOrient] \
    [um [[$inst getBBox] xMin]] [um [[$inst getBBox] yMin]] [um [[$inst getBBox] xMax]] [um [[$inst getBBox] yMax]]]
}
set found [lmap row $sram_rows {lindex $row 0}]
set missing {}
foreach name $sram_names {
  if {$name ni $found} {
    lappend missing $name
  }
}
set extra {}
foreach name $found {
  if {$name ni $sram_names} {
    lappend extra $name
  }
}
if {[llength $missing] > 0} {
  fail "srams missing: [join $missing {, }]"
}
if {[llength $extra] > 0} {
  fail "macros not in the manual's sram table: [join $extra {, }]"
}
set sram_rows [lsort -real -index 6 [lsort -real -index 3 $sram_rows]]

# keep-outs
foreach inst $srams {
  if {[$inst getHalo] ne "NULL"} {
    fail "[$inst getName] has a halo"
  }
}
if {[llength [$block getObstructions]] > 0} {
  fail "the database holds [llength [$block getObstructions]] routing obstructions"
}
set soft {}
set hard {}
foreach blockage [$block getBlockages] {
  set box [$blockage getBBox]
  set corners [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
  if {[$blockage isSoft]} {
    lappend soft $corners
  } else {
    lappend hard $corners
  }
}

set margins {}
set gaps {}
foreach row $sram_rows {
  lassign $row name master orient left bottom right top
  set covered 0
  foreach box $soft {
    lassign $box x0 y0 x1 y1
    if {$x0 <= $left && $y0 <= $bottom && $x1 >= $right && $y1 >= $top} {
      set covered 1
      foreach {side limit margin} [list $x0 $core_left [expr {$left - $x0}] $y0 $core_bottom [expr {$bottom - $y0}] \
          $x1 $core_right [expr {$x1 - $right}] $y1 $core_top [expr {$y1 - $top}]] {
        if {abs($side - $limit) > 0.0005} {
          lappend margins $margin
        }
      }
    }
  }
  if {!$covered} {
    fail "$name has no soft placement blockage around it"
  }

  # the next sram to the east in the same row
  set neighbour ""
  foreach other $sram_rows {
    lassign $other - - - other_left other_bottom - other_top
    if {$other_left >= $right && $other_bottom < $top && $other_top > $bottom
        && ($neighbour eq "" || $other_left < [lindex $neighbour 3])} {
      set neighbour $other
    }
  }
  if {$neighbour ne ""} {
    set gap_left $right
    set gap_right [lindex $neighbour 3]
    set filled 0
    foreach box $hard {
      lassign $box x0 y0 x1 y1
      if {abs($x0 - $gap_left) < 0.0015 && abs($x1 - $gap_right) < 0.0015} {
        set filled 1
      }
    }
    if {!$filled} {
      fail "no hard placement blockage between $name and [lindex $neighbour 0]"
    }
    lappend gaps [expr {$gap_right - $gap_left}]
  }
}
if {[llength $margins] == 0 || [llength $gaps] == 0} {
  fail "no soft blockage side inside the core, or no two srams side by side"
}
set keepout [same $margins "soft blockage widths around the srams"]
set gap [same $gaps "gaps between srams in a row"]

foreach row $sram_rows {
  lassign $row name master orient left bottom right top
  foreach site_row [$block getRows] {
    set box [$site_row getBBox]
    if {[um [$box xMax]] > $left - $keepout + 0.0005 && [um [$box xMin]] < $right + $keepout - 0.0005
        && [um [$box yMax]] > $bottom - $row_height + 0.0005 && [um [$box yMin]] < $top + $row_height - 0.0005} {
      fail "row [$site_row getName] reaches into the keep-out of $name"
    }
  }
}

# text
# The flow variant's folder (reva, revb) names the revision.
set revision ""
if {[regexp {^rev([a-z])$} [file tail [file dirname $::env(ROUTED_DB)]] -> letter]} {
  set revision "revision [string toupper $letter], "
}

emit ".. Generated by scripts/integration_tables.tcl from the routed database of run $run. Do not edit by hand." ""

part outline
set die_width [expr {$die_right - $die_left}]
set die_height [expr {$die_top - $die_bottom}]
table "" {figure value} [list \
  [list die [format "%s x %s um (%s um2, aspect ratio %.3f:1)" [grouped $die_width] [grouped $die_height] \
    [grouped [expr {$die_width * $die_height}] 0] [expr {$die_width / $die_height}]]] \
  [list core [format "(%s, %s) to (%s, %s), %s x %s um" [grouped $core_left] [grouped $core_bottom] \
    [grouped $core_right] [grouped $core_top] [grouped [expr {$core_right - $core_left}]] \
    [grouped [expr {$core_top - $core_bottom}]]]] \
  [list rows [format "%d rows of ``%s``, %s um high" [dict size $row_lines] $site [trimmed $row_height]]] \
  [list "layers used by the block" \
    "[layer_range $inner_layers] for signals and rails, [spoken $strap_layers] for the supply straps"] \
  [list [expr {[llength $free_layers] > 1 ? "layers left to the chip" : "layer left to the chip"}] [spoken $free_layers]] \
  [list "routed cells and utilization" [format "%s cells, %s um2, %.1f%% (%s%s)" [grouped $cells 0] \
    [grouped $cell_area 0] $utilization $revision $run]]]

part layers
emit "Signals route on [layer_range $routed_layers] inside the block, and nothing of the block is drawn on\
  [spoken $free_layers]. The chip can therefore route across the block on [spoken $free_layers] only. The\
  supply ring lies in the margin between the die edge and the core (see Supply)." ""

part pin-layout
set with_pins {}
set without_pins {}
set layer_edges {}
set sizes {}
foreach edge {west north east south} {
  set names [lmap item [dict get $edge_pins $edge] {lindex $item 1}]
  if {[llength $names] == 0} {
    lappend without_pins $edge
    continue
  }
  lappend with_pins $edge
  set layers [lsort -unique [lmap name $names {dict get $pins $name layer}]]
  if {[llength $layers] > 1} {
    fail "pins on the $edge edge are on [spoken $layers]"
  }
  dict lappend layer_edges [lindex $layers 0] $edge
  foreach name $names {
    lappend sizes [list [dict get $pins $name across] [dict get $pins $name depth]]
  }
}
set pin_width [same [lmap size $sizes {lindex $size 0}] "pin widths"]
set pin_depth [same [lmap size $sizes {lindex $size 1}] "pin depths"]
set sentences [list "Signal pins lie on the [spoken $with_pins] [expr {[llength $with_pins] > 1 ? "edges" : "edge"}]."]
if {[llength $without_pins] == 1} {
  lappend sentences "The [lindex $without_pins 0] edge has none."
} elseif {[llength $without_pins] > 1} {
  lappend sentences "The [spoken $without_pins] edges have none."
}
set clauses [lmap {layer edges} $layer_edges {
  format "pins on the %s %s are %s rectangles" [spoken $edges] [expr {[llength $edges] > 1 ? "edges" : "edge"}] $layer
}]
set clauses [expr {[llength $clauses] > 1 ? "[join [lrange $clauses 0 end-1] {, }], and [lindex $clauses end]" : $clauses}]
lappend sentences "[string toupper $clauses 0 0]."
lappend sentences [format "Each is %.2f um wide and reaches %.2f um into the die from its edge." $pin_width $pin_depth]
emit [join $sentences] ""

part edges
set rows {}
foreach edge {west north east south} {
  set list [lsort -real -index 0 [dict get $edge_pins $edge]]
  if {[llength $list] == 0} {
    lappend rows [list $edge "" 0 ""]
    continue
  }
  set axis [expr {$edge in {west east} ? "y" : "x"}]
  lappend rows [list $edge [dict get $pins [lindex $list 0 1] layer] [llength $list] \
    "$axis = [grouped [lindex $list 0 0]] to [grouped [lindex $list end 0]]"]
}
table Edges {edge layer pins "span (um)"} $rows

part signal-pins
set rows {}
foreach base $port_order {
  set names [dict get $ports $base]
  set bits {}
  set positions {}
  set centres {}
  set edges {}
  set directions {}
  foreach name $names {
    dict with pins $name {}
    lappend bits $bit
    lappend positions $position
    lappend centres $centre
    lappend edges $edge
    lappend directions $direction
  }
  set edges [lsort -unique $edges]
  set directions [lsort -unique $directions]
  if {[llength $edges] > 1} {
    fail "port $base has pins on the [spoken $edges] edges"
  }
  set axis [expr {$edges in {west east} ? "y" : "x"}]
  set centres [lsort -real $centres]
  if {[lindex $bits 0] eq ""} {
    set port "``$base``"
    set where "$axis = [grouped [lindex $centres 0]]"
  } else {
    set bits [lsort -integer $bits]
    set port "``$base\[[lindex $bits end]:[lindex $bits 0]\]``"
    set where "$axis = [grouped [lindex $centres 0]] to [grouped [lindex $centres end]]"
  }
  set positions [lsort -integer $positions]
  set range [expr {[llength $positions] > 1 ? "[lindex $positions 0] to [lindex $positions end]" : $positions}]

  # output bits that tie cells drive
  set tied {}
  foreach name $names {
    if {[dict get $pins $name direction] ne "out"} continue
    set iterm [driver [[$block findBTerm $name] getNet]]
    if {$iterm ne "" && [regexp {^sg13g2_tie(lo|hi)$} [[[$iterm getInst] getMaster] getName] -> level]} {
      dict lappend tied [expr {$level eq "lo" ? 0 : 1}] $name
    }
  }
  set notes {}
  dict for {value tied_names} $tied {
    set tied_bits [lsort -integer [lmap name $tied_names {dict get $pins $name bit}]]
    set tied_positions [lmap name $tied_names {dict get $pins $name position}]
    if {[llength $tied_bits] == 1} {
      lappend notes "bit $tied_bits, which is always $value, at position $tied_positions"
    } else {
      lappend notes "bits [spoken $tied_bits], which are always $value, at positions [position_range $tied_positions]"
    }
  }
  if {[string match scan_* $base] && [llength $names] > 1} {
    lappend notes "each chain in Scan"
  }
  if {[llength $notes] > 0} {
    append where " ([join $notes {; }])"
  }
  lappend rows [list $port $directions $edges $range $where]
}
table "Signal pins" {port dir edge positions "coordinate (um)"} $rows

part supply-pins
set west_first [dict get $west first]
emit "The block's supply pins are its vertical [spoken $strap_layers] straps and the two [spoken $strap_layers] sides of its\
  core ring. The straps are [trimmed $strap_width] um wide and run the whole height of the block. They come in pairs,\
  ``$west_net`` to the west and ``$east_net`` to the east, [trimmed [expr {$pair - $strap_width}]] um apart\
  ([trimmed $pair] um from centre to centre), at a pitch of [trimmed $pitch] um. The first ``$west_net`` strap is\
  centred [trimmed [expr {$west_first - $core_left}]] um east of the core's west edge, at x = [grouped $west_first]." ""

part supply-table
set rows {}
foreach net $strap_nets {
  dict with strap_rows $net {
    lappend rows [list "``$net``" "$count straps" \
      "[grouped $first] + [trimmed $pitch] n, n = 0 to [expr {$count - 1}] (last [grouped $last])" \
      [trimmed $width 1] "[grouped $bottom] to [grouped $top]"]
  }
}
foreach row $ring_rows {
  lassign $row net west_centre east_centre width bottom top
  lappend rows [list "``$net``" "ring, west and east sides" "[grouped $west_centre] and [grouped $east_centre]" \
    [trimmed $width 1] "[grouped $bottom] to [grouped $top]"]
}
table "[spoken $strap_layers] supply pins" {net shapes "centre x (um)" "width (um)" "y (um)"} $rows

part ring
set parts {}
dict for {net spans} $ring_closing {
  lappend parts "``$net`` at y = [join [lmap span $spans {format "%s to %s" [grouped [lindex $span 0]] [grouped [lindex $span 1]]}] { and }]"
}
emit "Below the pins the ring closes on [spoken $closing_layers] ([join $parts {, }])." ""

part keep-outs
emit "The database sets no halo on the block or on its macros, and it holds no routing obstructions. The keep-outs\
  inside the block are placement blockages around the SRAMs, which matter to the chip only as the places where the\
  block has no standard cells." ""
emit "* Each SRAM has a soft placement blockage [trimmed $keepout] um wide around it, clipped to the core."
emit "* SRAMs in a row stand [trimmed $gap] um apart with a hard placement blockage in the gap ([llength $gaps] gaps)."
emit "* Rows are cut for [trimmed $keepout] um to the west and east of each SRAM and for one row height\
  ([trimmed $row_height] um) above and below it." ""

part macros
set rows {}
foreach row $sram_rows {
  lassign $row name master orient left bottom right top
  lappend rows [list "``$name``" "``$master``" $orient "([grouped $left], [grouped $bottom])" \
    "([grouped $right], [grouped $top])"]
}
table "SRAM macros" {instance macro orientation "lower left (um)" "upper right (um)"} $rows

part chains
set rows {}
foreach chain $chains {
  lassign $chain index clock flops
  lappend rows [list $index "``$clock``" [grouped [dict get $pins "scan_in\[$index\]" centre]] \
    [grouped [dict get $pins "scan_out\[$index\]" centre]] $flops]
}
table "Chains (lengths of $run)" {chain clock "``scan_in`` x (um)" "``scan_out`` x (um)" flops} $rows

part scan-flops
emit "The chains hold all [grouped $scan_flops 0] scan flops."

set handle [open $out.part w]
puts $handle [join $text "\n"]
close $handle
file rename -force $out.part $out
puts [format "integration tables: %s from %s, %d cells, %d pins, %d srams, %d chains" $out $::env(ROUTED_DB) \
  $cells [dict size $pins] [llength $srams] [llength $chains]]
