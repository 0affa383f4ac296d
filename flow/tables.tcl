# The floorplan tables' rows come from these procs in their generator
# (scripts/floorplan_tables.tcl), in the flow and in the floorplan check,
# so that all three read and write one format.

proc table_um {value} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  return [format %.3f [expr {double($value) / $dbu}]]
}

proc table_box {box} {
  return [list [table_um [$box xMin]] [table_um [$box yMin]] [table_um [$box xMax]] [table_um [$box yMax]]]
}

# rows of a table as dicts, after its comment lines and its header
proc read_table {path} {
  if {![file readable $path]} {
    error "cannot read the table $path"
  }
  set handle [open $path]
  set lines [split [string trim [read $handle]] "\n"]
  close $handle
  set header {}
  set rows {}
  foreach line $lines {
    if {[string match "#*" $line]} continue
    set fields [split $line ,]
    if {$header eq {}} {
      set header $fields
      continue
    }
    if {[llength $fields] != [llength $header]} {
      error "$path: [llength $fields] fields where the header has [llength $header]: $line"
    }
    set row {}
    foreach key $header value $fields {
      dict set row $key $value
    }
    lappend rows $row
  }
  if {[llength $rows] == 0} {
    error "$path has no rows"
  }
  return $rows
}

# signal pins: name, then edge, layer, lower-left corner and size in um
proc pin_rows {block} {
  set die [$block getDieArea]
  set rows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    set boxes {}
    foreach bpin [$bterm getBPins] {
      if {[$bpin getPlacementStatus] in {NONE UNPLACED}} continue
      lappend boxes {*}[$bpin getBoxes]
    }
    if {[llength $boxes] != 1} {
      dict set rows [$bterm getName] [list [$bterm getName] "[llength $boxes] boxes"]
      continue
    }
    set box [lindex $boxes 0]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distance [list west [expr {$x - [$die xMin]}] east [expr {[$die xMax] - $x}] \
      south [expr {$y - [$die yMin]}] north [expr {[$die yMax] - $y}]]
    set edge [lindex [lsort -integer -stride 2 -index 1 $distance] 0]
    dict set rows [$bterm getName] [list [$bterm getName] $edge [[$box getTechLayer] getName] \
      [table_um [$box xMin]] [table_um [$box yMin]] [table_um [$box getDX]] [table_um [$box getDY]]]
  }
  return $rows
}

# die, core, srams and rows, keyed by kind and name
proc floorplan_rows {block} {
  set rows {}
  dict set rows die [list die {} {} {} {*}[table_box [$block getDieArea]]]
  dict set rows core [list core {} {} {} {*}[table_box [$block getCoreArea]]]
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    dict set rows "sram [$inst getName]" [list sram [$inst getName] [[$inst getMaster] getName] \
      [$inst getOrient] {*}[table_box [$inst getBBox]]]
  }
  foreach row [$block getRows] {
    dict set rows "row [$row getName]" [list row [$row getName] [[$row getSite] getName] \
      [$row getOrient] {*}[table_box [$row getBBox]]]
  }
  return $rows
}

# Supply shapes of each net by layer and kind: count, length, extent. The
# supply pins are counted the same way.
proc grid_rows {block} {
  set rows {}
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    if {$net eq "NULL"} {
      dict set rows "$net_name missing" [list $net_name {} missing 0 0 0 0 0 0]
      continue
    }
    set shapes {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          lappend shapes [list "[[$via getBottomLayer] getName]-[[$via getTopLayer] getName]" VIA $box 0]
        } else {
          lappend shapes [list [[$box getTechLayer] getName] [$box getWireShapeType] $box \
            [expr {max([$box getDX], [$box getDY])}]]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
          lappend shapes [list [[$box getTechLayer] getName] PIN $box [expr {max([$box getDX], [$box getDY])}]]
        }
      }
    }
    set groups {}
    foreach shape $shapes {
      lassign $shape layer kind box length
      set key "$layer $kind"
      if {![dict exists $groups $key]} {
        dict set groups $key [list 0 0 [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
      lassign [dict get $groups $key] count total x0 y0 x1 y1
      dict set groups $key [list [incr count] [expr {$total + $length}] [expr {min($x0, [$box xMin])}] \
        [expr {min($y0, [$box yMin])}] [expr {max($x1, [$box xMax])}] [expr {max($y1, [$box yMax])}]]
    }
    foreach key [lsort [dict keys $groups]] {
      lassign $key layer kind
      lassign [dict get $groups $key] count total x0 y0 x1 y1
      dict set rows "$net_name $key" [list $net_name $layer $kind $count [table_um $total] \
        [table_um $x0] [table_um $y0] [table_um $x1] [table_um $y1]]
    }
  }
  return $rows
}

set ::pin_header {pin edge layer x y width height}
set ::floorplan_header {kind name master orient x0 y0 x1 y1}
set ::grid_header {net layer shape count length x0 y0 x1 y1}
