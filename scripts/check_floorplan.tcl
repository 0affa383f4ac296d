source [file join [file dirname [info script]] .. flow tables.tcl]

set utilization_tolerance 2.0
set aspect_tolerance 0.02
set keepout 40.0
set pin_sides {
  west  {adc_* agc_* clk rst_n}
  east  {evt_* rpl_*}
  north {apb_* scan_* test_mode}
}

set failures 0
proc figure {label value} {
  puts [format "  %-40s %s" $label $value]
}
proc verdict {ok label detail} {
  global failures
  if {$ok} {
    puts [format "  ok    %-34s %s" $label $detail]
  } else {
    puts [format "  FAIL  %-34s %s" $label $detail]
    incr failures
  }
}

# flow settings: plain assignments in the make file
set settings {}
set handle [open $::env(FLOW_SETTINGS)]
foreach line [split [read $handle] "\n"] {
  if {[regexp {^\s*(?:export\s+)?(\w+)\s*[?:]?=\s*(.*?)\s*$} $line -> name value]} {
    dict set settings $name $value
  }
}
close $handle
proc setting {name} {
  global settings
  if {![dict exists $settings $name]} {
    puts "  FAIL  $name is not set in $::env(FLOW_SETTINGS)"
    exit 1
  }
  return [dict get $settings $name]
}

# design
if {[info exists ::env(PLACED_DB)]} {
  read_db $::env(PLACED_DB)
  set source $::env(PLACED_DB)
} else {
  set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lef
  read_lef $platform/sg13g2_tech.lef
  read_lef $platform/sg13g2_stdcell.lef
  foreach lef [glob $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_*P_*x32_c2_bm_bist.lef] {
    read_lef $lef
  }
  read_def $::env(PLACED_DEF)
  set source $::env(PLACED_DEF)
}
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
proc um {value} {
  global dbu
  return [expr {double($value) / $dbu}]
}
proc box_um {box} {
  return [list [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]
}
puts "floorplan check of $source"

# utilization: placed cells without fill, decap or tap, plus srams, over core
set core [box_um [$block getCoreArea]]
lassign $core core_left core_bottom core_right core_top
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom)}]
set cell_area 0.0
set macro_area 0.0
set cells 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {![$master isFiller] && [$master getType] ni {CORE_WELLTAP CORE_SPACER}
      && ![string match *decap* [$master getName]] && ![string match *fill* [$master getName]]} {
    set cell_area [expr {$cell_area + $area}]
    incr cells
  }
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set target [setting TARGET_UTILIZATION]
figure "placed cells" $cells
figure "cell area (um2)" [format %.0f $cell_area]
figure "sram area (um2)" [format %.0f $macro_area]
figure "core (um)" [format "%.2f x %.2f" [expr {$core_right - $core_left}] [expr {$core_top - $core_bottom}]]
figure "core area (um2)" [format %.0f $core_area]
# The target holds for the routed database. A placed one is judged by its
# projection with the growth that the clock tree and repair add
# (ROUTE_GROWTH); CHECK_STAGE = routed judges the figure itself.
# The outline no longer follows the netlist, so this band is what bounds a
# change of the RTL.
set band [format "%s%% +- %.0f, %.1f to %.1f%%" $target $utilization_tolerance \
  [expr {$target - $utilization_tolerance}] [expr {$target + $utilization_tolerance}]]
if {[info exists ::env(CHECK_STAGE)] && $::env(CHECK_STAGE) eq "routed"} {
  verdict [expr {abs($utilization - $target) <= $utilization_tolerance}] utilization \
    [format "%.1f%% (%s)" $utilization $band]
} else {
  set growth [setting ROUTE_GROWTH]
  set projected [expr {100.0 * ($cell_area * $growth + $macro_area) / $core_area}]
  figure "utilization, placed" [format "%.1f%%" $utilization]
  verdict [expr {abs($projected - $target) <= $utilization_tolerance}] "utilization, projected" \
    [format "%.1f%% with growth %s to routing (%s)" $projected $growth $band]
}

# outline
lassign [box_um [$block getDieArea]] die_left die_bottom die_right die_top
set aspect [expr {($die_right - $die_left) / ($die_top - $die_bottom)}]
set ratio [setting TARGET_ASPECT_RATIO]
verdict [expr {abs($aspect - $ratio) <= $aspect_tolerance}] "die aspect ratio" \
  [format "%.3f for %.2f x %.2f um (target %s +- %.2f)" $aspect [expr {$die_right - $die_left}] \
    [expr {$die_top - $die_bottom}] $ratio $aspect_tolerance]

# srams: orientation, keep-outs
set soft {}
foreach blockage [$block getBlockages] {
  if {[$blockage isSoft]} {
    lappend soft [box_um [$blockage getBBox]]
  }
}
set bad_orient {}
set no_keepout {}
foreach inst $macros {
  if {[$inst getOrient] ni {R0 MX}} {
    lappend bad_orient "[$inst getName] [$inst getOrient]"
  }
  lassign [box_um [$inst getBBox]] left bottom right top
  set want [list [expr {max($core_left, $left - $keepout)}] [expr {max($core_bottom, $bottom - $keepout)}] \
    [expr {min($core_right, $right + $keepout)}] [expr {min($core_top, $top + $keepout)}]]
  set covered 0
  foreach box $soft {
    lassign $box x0 y0 x1 y1
    lassign $want w0 v0 w1 v1
    if {$x0 <= $w0 + 0.01 && $y0 <= $v0 + 0.01 && $x1 >= $w1 - 0.01 && $y1 >= $v1 - 0.01} {
      set covered 1
    }
  }
  if {!$covered} {
    lappend no_keepout [$inst getName]
  }
}
figure "srams" [llength $macros]
verdict [expr {[llength $macros] > 0 && [llength $bad_orient] == 0}] "sram orientation R0 or MX" \
  [expr {[llength $bad_orient] ? [join $bad_orient ", "] : "[llength $macros] srams"}]
verdict [expr {[llength $macros] > 0 && [llength $no_keepout] == 0}] "${keepout} um keep-out per sram" \
  [expr {[llength $no_keepout] ? "missing on [join $no_keepout {, }]" : "[llength $soft] soft blockages"}]

# pin sides
proc side_of {bterm} {
  global die_left die_bottom die_right die_top
  set box [$bterm getBBox]
  lassign [box_um $box] x0 y0 x1 y1
  set x [expr {($x0 + $x1) / 2}]
  set y [expr {($y0 + $y1) / 2}]
  set distance [dict create west [expr {$x - $die_left}] east [expr {$die_right - $x}] \
    south [expr {$y - $die_bottom}] north [expr {$die_top - $y}]]
  return [lindex [lsort -real -stride 2 -index 1 $distance] 0]
}
set misplaced {}
set counted [dict create west 0 east 0 north 0 south 0]
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set name [$bterm getName]
  set expected ""
  dict for {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set expected $side
      }
    }
  }
  if {[$bterm getFirstPinPlacementStatus] in {NONE UNPLACED}} {
    lappend misplaced "$name unplaced"
    continue
  }
  set side [side_of $bterm]
  dict incr counted $side
  if {$side ne $expected} {
    lappend misplaced "$name $side"
  }
}
figure "pins west, east, north, south" [join [dict values $counted] ", "]
verdict [expr {[llength $misplaced] == 0}] "pin sides" \
  [expr {[llength $misplaced] ? [join [lrange $misplaced 0 9] ", "] : "every pin on its side"}]

# pins, outline, srams, rows and grid against the committed tables
proc compare_table {label variable header found} {
  if {![info exists ::env($variable)] || $::env($variable) eq ""} {
    verdict 0 $label "$variable is not set"
    return
  }
  if {[catch {read_table $::env($variable)} rows]} {
    verdict 0 $label $rows
    return
  }
  set wanted {}
  foreach row $rows {
    if {[dict keys $row] ne $header} {
      verdict 0 $label "$::env($variable) has the columns [join [dict keys $row] ,], expected [join $header ,]"
      return
    }
    set fields [dict values $row]
    switch $variable {
      PIN_TABLE {set key [lindex $fields 0]}
      FLOORPLAN_TABLE {set key [string trim [join [lrange $fields 0 1]]]}
      GRID_TABLE {set key [join [lrange $fields 0 2]]}
    }
    dict set wanted $key $fields
  }
  set differences {}
  dict for {key fields} $wanted {
    if {![dict exists $found $key]} {
      lappend differences "$key missing"
    } elseif {[dict get $found $key] ne $fields} {
      lappend differences "$key moved: [join [dict get $found $key] ,] against [join $fields ,]"
    }
  }
  dict for {key fields} $found {
    if {![dict exists $wanted $key]} {
      lappend differences "$key not in the table"
    }
  }
  set name [file tail $::env($variable)]
  if {[llength $differences] == 0} {
    verdict 1 $label "[dict size $wanted] rows as in $name"
  } else {
    verdict 0 $label "[llength $differences] differ from $name: [join [lrange $differences 0 4] {; }]"
  }
}
compare_table "pins against the table" PIN_TABLE $::pin_header [pin_rows $block]
compare_table "outline, srams and rows" FLOORPLAN_TABLE $::floorplan_header [floorplan_rows $block]
compare_table "power grid against the table" GRID_TABLE $::grid_header [grid_rows $block]

# supplies: every supply pin on a net, and each net in one piece
set open_pins 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr open_pins
    }
  }
}
verdict [expr {$open_pins == 0}] "supply pins connected" "$open_pins unconnected"
foreach net {VDD VSS} {
  if {[$block findNet $net] eq "NULL"} {
    verdict 0 "grid $net" "no such net"
  } else {
    set broken [catch {check_power_grid -net $net} message]
    verdict [expr {!$broken}] "grid $net connected" [expr {$broken ? $message : "connected"}]
  }
}

# routing layers for signals
set lowest [setting MIN_ROUTING_LAYER]
set highest [setting MAX_ROUTING_LAYER]
verdict [expr {$lowest eq "Metal2" && $highest eq "Metal5"}] "signal layers" "$lowest to $highest"

# scan chains: scan_in -> SCD ... Q -> gate -> scan_out
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
# loads of a net, looking through the buffers that repair inserted
proc loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|dlygate)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found {*}[loads [$output getNet]]
        }
      }
    } else {
      lappend found [list $inst [[$iterm getMTerm] getName]]
    }
  }
  foreach bterm [$net getBTerms] {
    lappend found [list $bterm port]
  }
  return $found
}
proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return "NULL"
}
set expected_chains [expr {[setting SCAN_CHAINS_CORE] + [setting SCAN_CHAINS_HOST]}]
set chains 0
set in_chains 0
set bad_ends {}
for {set index 0} {[$block findBTerm "scan_in\[$index\]"] ne "NULL"} {incr index} {
  set net [[$block findBTerm "scan_in\[$index\]"] getNet]
  set length 0
  set last ""
  set complete 0
  while {$net ne "NULL" && $length <= $scan_flops} {
    set next ""
    set gate ""
    foreach load [loads $net] {
      lassign $load inst pin
      if {$pin eq "SCD"} {
        set next $inst
      } elseif {$pin in {A B} && [string match sg13g2_and2_* [[$inst getMaster] getName]]} {
        set gate $inst
      }
    }
    if {$next ne ""} {
      set last $next
      incr length
      set net [[$next findITerm Q] getNet]
    } else {
      if {$gate ne ""} {
        foreach load [loads [output_net $gate]] {
          lassign $load port pin
          if {$pin eq "port" && [$port getName] eq "scan_out\[$index\]"} {
            set complete 1
          }
        }
      }
      break
    }
  }
  if {$length > 0 && $complete} {
    incr chains
    incr in_chains $length
    figure "chain $index" "$length flops"
    if {[string match *stage1* [$last getName]]} {
      lappend bad_ends [$last getName]
    }
  }
}
figure "scan flops" $scan_flops
verdict [expr {$chains == $expected_chains && $in_chains == $scan_flops}] "scan chains" \
  "$chains stitched of $expected_chains, $in_chains of $scan_flops scan flops on them"
verdict [expr {[llength $bad_ends] == 0}] "no chain ends on a first stage" \
  [expr {[llength $bad_ends] ? [join $bad_ends ", "] : "none"}]

if {$failures} {
  puts "floorplan check: $failures failed"
  exit 1
}
puts "floorplan check: passed"
exit 0
