package require json

# slow corner, the database, and its global routes where it has them
set design [json::json2dict [read [open $::env(PROJECT_ROOT)/design.json]]]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [dict get $design macros] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PICTURE_DB)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[grt::have_routes]} {
  estimate_parasitics -global_routing
} else {
  estimate_parasitics -placement
}
set ::MODE func
set ::CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built [expr {[llength [get_cells -quiet clkbuf_*]] > 0}]
source $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::dbu}] \
    [expr {([$box yMin] + [$box yMax]) / 2.0 / $::dbu}]]
}

proc distance {a b} {
  lassign [centre $a] ax ay
  lassign [centre $b] bx by
  return [expr {abs($ax - $bx) + abs($ay - $by)}]
}

# the flop behind a net, through buffers
proc driving_flop {net} {
  for {set level 0} {$level < 8 && $net ne "NULL"} {incr level} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    if {[[$driver getMaster] isSequential]} {
      return $driver
    }
    set input [$driver findITerm A]
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

# flops whose scan input a net reaches, through buffers
proc scan_loads {net} {
  set found {}
  if {$net eq "NULL"} {
    return $found
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SCD"} {
      lappend found $load
    } elseif {[string match sg13g2_buf_* [[$load getMaster] getName]]} {
      lappend found {*}[scan_loads [[$load findITerm X] getNet]]
    }
  }
  return $found
}

# cells of the worst path through the pin, in order
set path [lindex [find_timing_paths -path_delay max -through [get_pins $::env(PICTURE_THROUGH)]] 0]
if {$path eq ""} {
  utl::error FLW 990 "no setup path through $::env(PICTURE_THROUGH)"
}
set cells {}
foreach point [get_property $path points] {
  set pin [get_property $point pin]
  set cell [get_cells -quiet -of_objects $pin]
  if {$cell eq ""} continue
  set inst [sta::sta_to_db_inst $cell]
  if {[lindex $cells end] ne $inst} {
    lappend cells $inst
  }
}
utl::info FLW 991 [format "path with slack %.3f ns through %d cells" [get_property $path slack] [llength $cells]]

proc draw {} {
  global block cells
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Rulers" visible true
  gui::set_display_controls "Misc/Labels" visible true

  # the unit's other registers, then the path's own cells
  regexp {^[^.]+} [[lindex $cells 0] getName] unit
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match "${unit}.*" [$inst getName]]} {
      gui::highlight_inst [$inst getName] 4
    }
  }
  foreach inst $cells {
    set master [get_lib_cells -quiet */[[$inst getMaster] getName]]
    if {[[$inst getMaster] isSequential]} {
      set group 2
    } elseif {$master ne "" && ([get_property $master is_buffer] || [get_property $master is_inverter])} {
      set group 0
    } else {
      set group 1
    }
    gui::highlight_inst [$inst getName] $group
  }

  # hops over 100 um along the path
  set previous ""
  foreach inst $cells {
    if {$previous ne "" && [distance $previous $inst] > 100} {
      gui::add_ruler {*}[centre $previous] {*}[centre $inst] ""
    }
    set previous $inst
  }

  # scan neighbours of the path's flops
  foreach flop [list [lindex $cells 0] [lindex $cells end]] {
    set neighbours [scan_loads [[$flop findITerm Q] getNet]]
    set before [driving_flop [[$flop findITerm SCD] getNet]]
    if {$before ne ""} {
      lappend neighbours $before
    }
    foreach neighbour $neighbours {
      gui::highlight_inst [$neighbour getName] 3
      gui::add_ruler {*}[centre $flop] {*}[centre $neighbour] ""
    }
    gui::add_label {*}[centre $flop] [$flop getName]
  }

  save_image -resolution 2.0 $::env(IMAGE)
}

gui::show draw false
