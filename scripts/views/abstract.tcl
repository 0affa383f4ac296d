read_db $::env(VIEWS_DB)
set db [ord::get_db]
set block [ord::get_db_block]
set design [$block getName]
set out $::env(VIEWS_OUT)

# abstract
# The TopMetal1 straps come out as the VDD and VSS pins because the grid was
# built with -pins TopMetal1.
source [file join [file dirname [info script]] abstract_lef.tcl]

set lef [read [open $out/$design.lef]]
foreach {net use} {VDD POWER VSS GROUND} {
  if {![regexp "\n  PIN $net\n(.*?)\n  END $net\n" $lef -> body]
      || ![regexp "USE $use ;" $body] || ![regexp {LAYER TopMetal1 ;} $body]} {
    error "$design.lef has no $net pin on TopMetal1 with USE $use"
  }
  puts "$net: [regexp -all {RECT } $body] TopMetal1 shapes"
}

# netlists
# Fill cells have supply pins only, so the netlist without supplies leaves
# them out. Antenna diodes stay in both, since they load signal nets and
# the SPEF names their pins.
set fill_masters {}
foreach lib [$db getLibs] {
  foreach master [$lib getMasters] {
    set signal 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        set signal 1
        break
      }
    }
    if {!$signal} {
      lappend fill_masters [$master getName]
    }
  }
}
puts "left out of $design.v: $fill_masters"
write_verilog -remove_cells $fill_masters $out/$design.v
write_verilog -include_pwr_gnd $out/${design}_pg.v

# reference for the read-back check
set die [$block getDieArea]
set units [$block getDefUnits]
set ports {}
set supplies {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    lappend supplies [$bterm getName]
  } else {
    lappend ports [$bterm getName]
  }
}
set reference [open $::env(VIEWS_REFERENCE) w]
puts $reference [list design $design]
puts $reference [list size [list [expr {[$die dx] / double($units)}] [expr {[$die dy] / double($units)}]]]
puts $reference [list supplies [lsort $supplies]]
puts $reference [list ports [lsort $ports]]
close $reference
puts "$design: [llength $ports] signal ports, supplies [lsort $supplies]"
