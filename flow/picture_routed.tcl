read_db $::env(ROUTED_DB)

# cells without wires; srams, clock tree buffers and the root's clock gates highlighted
proc draw_routing {} {
  gui::fit
  gui::set_display_controls "*" visible false
  gui::set_display_controls "Instances/*" visible true
  gui::set_display_controls "Instances/Physical/*" visible false
  gui::set_display_controls "Misc/Scale bar" visible true
  gui::set_display_controls "Rulers" visible true
  select -type Inst -name *u_macro -highlight 1
  select -type Inst -name clkbuf* -highlight 2
  select -type Inst -filter Master=sg13g2_slgcp_1 -highlight 0

  # a ruler from the clock pin to the root marks the trunk
  set block [ord::get_db_block]
  set pin [lindex [[$block findBTerm clk] getBPins] 0]
  set pin_box [$pin getBBox]
  set gates {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "sg13g2_slgcp_1"} {
      lappend gates [$inst getBBox]
    }
  }
  set x 0
  set y 0
  foreach box $gates {
    set x [expr {$x + ([$box xMin] + [$box xMax]) / 2.0 / [llength $gates]}]
    set y [expr {$y + ([$box yMin] + [$box yMax]) / 2.0 / [llength $gates]}]
  }
  set dbu [$block getDbUnitsPerMicron]
  gui::add_ruler [expr {[$pin_box xMin] / double($dbu)}] [expr {[$pin_box yMin] / double($dbu)}] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] "clk to root"
  save_image -resolution 2.0 $::env(IMAGE)
}

gui::show draw_routing false
