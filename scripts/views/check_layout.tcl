source $::env(PROJECT_ROOT)/scripts/views/corners.tcl

set file $::env(CHECK_FILE)
set reference [read [open $::env(CHECK_REFERENCE)]]
set design [dict get $reference design]
set ports [dict get $reference ports]
set supplies [dict get $reference supplies]

proc verdict {ok detail} {
  puts "verdict [expr {$ok ? "ok" : "FAIL"}] $detail"
  exit [expr {!$ok}]
}

# runs a command with its messages caught, and fails on any error or on a
# warning other than those listed
proc quietly {label command {allowed {}}} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    verdict 0 "$label: $message"
  }
  set warnings {}
  foreach line [regexp -all -inline -line {^\[(?:WARNING|ERROR|CRITICAL).*$} $text] {
    if {![regexp {^\[WARNING ([A-Z]+-[0-9]+)\]} $line -> id] || $id ni $allowed} {
      lappend warnings $line
    }
  }
  if {[llength $warnings]} {
    puts [join $warnings \n]
    verdict 0 "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
}

set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram_lefs [lmap macro [dict get $::views_design macros] {
  string cat $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/$macro.lef
}]
read_lef -tech $platform/lef/sg13g2_tech.lef
set db [ord::get_db]
set units [[$db getTech] getDbUnitsPerMicron]

switch $::env(CHECK_KIND) {
  lef {
    quietly read_lef [list read_lef -library $file]
    set master [$db findMaster $design]
    if {$master eq "NULL"} {
      verdict 0 "no macro $design"
    }
    if {[$master getType] ne "BLOCK"} {
      verdict 0 "$design is of class [$master getType], not BLOCK"
    }
    set size [list [expr {[$master getWidth] / double($units)}] [expr {[$master getHeight] / double($units)}]]
    lassign [dict get $reference size] width height
    if {abs([lindex $size 0] - $width) > 0.0005 || abs([lindex $size 1] - $height) > 0.0005} {
      verdict 0 "$design is [join $size { x }] um, the database $width x $height um"
    }

    set signals {}
    set shapes {}
    foreach mterm [$master getMTerms] {
      set name [$mterm getName]
      set layers {}
      foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
          if {[$box getTechLayer] ne "NULL"} {
            lappend layers [[$box getTechLayer] getName]
          }
        }
      }
      if {![llength $layers]} {
        verdict 0 "pin $name has no shape"
      }
      if {[$mterm getSigType] in {POWER GROUND}} {
        dict set shapes $name [list [$mterm getSigType] $layers]
      } else {
        lappend signals $name
      }
    }
    if {[lsort $signals] ne $ports} {
      verdict 0 "[llength $signals] signal pins, the database has [llength $ports]"
    }
    set straps {}
    foreach {net use} {VDD POWER VSS GROUND} {
      if {![dict exists $shapes $net]} {
        verdict 0 "no supply pin $net"
      }
      lassign [dict get $shapes $net] type layers
      set top [llength [lsearch -all $layers TopMetal1]]
      if {$type ne $use || !$top} {
        verdict 0 "$net is USE $type with [llength $layers] shapes, $top of them on TopMetal1"
      }
      lappend straps "$net $top"
    }
    set covered {}
    foreach box [$master getObstructions] {
      if {[$box getTechLayer] ne "NULL"} {
        lappend covered [[$box getTechLayer] getName]
      }
    }
    set covered [lsort -unique $covered]
    foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1} {
      if {$layer ni $covered} {
        verdict 0 "no obstruction on $layer"
      }
    }
    verdict 1 "macro $design [join $size { x }] um, [llength $signals] signal pins,\
      TopMetal1 shapes: [join $straps {, }], obstructions on [join $covered {, }]"
  }
  netlist {
    # The cells are linked to their LEF masters alone, which carry the supply
    # pins that Liberty leaves out.
    read_lef $platform/lef/sg13g2_stdcell.lef
    foreach lef $sram_lefs {
      read_lef $lef
    }
    quietly read_verilog [list read_verilog $file]
    quietly link_design [list link_design $design] {ORD-2011}
    set block [ord::get_db_block]
    set found [lsort [lmap bterm [$block getBTerms] {$bterm getName}]]
    set expected $ports
    if {[string match *_pg.v $file]} {
      set expected [lsort [concat $ports $supplies]]
    }
    if {$found ne $expected} {
      verdict 0 "$design has [llength $found] ports, the database [llength $expected]"
    }
    set instances [llength [$block getInsts]]
    if {![string match *_pg.v $file]} {
      verdict 1 "$design linked, [llength $found] ports, $instances instances"
    }

    # every supply pin of every instance on VDD or VSS
    set count {}
    foreach inst [$block getInsts] {
      dict incr count [$inst getMaster]
    }
    set expected_pins 0
    dict for {master instances_of} $count {
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} {
          incr expected_pins $instances_of
        }
      }
    }
    set connected 0
    foreach net $supplies {
      set iterms [[$block findNet $net] getITerms]
      foreach iterm $iterms {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
          verdict 0 "$net reaches signal pin [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
        }
      }
      incr connected [llength $iterms]
    }
    if {$connected != $expected_pins} {
      verdict 0 "$connected of $expected_pins instance supply pins on [join $supplies { and }]"
    }
    verdict 1 "$design linked, [llength $found] ports, $instances instances, all $connected supply pins on [join $supplies { and }]"
  }
}
verdict 0 "unknown kind $::env(CHECK_KIND)"
