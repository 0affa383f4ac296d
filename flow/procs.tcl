proc output_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc add_buffer {name master input_net x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
  set output_net [odb::dbNet_create $block "${name}_clk"]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Delay cells add about twice as much at the slow corner as at the fast
# one, so the cells for each sram are chosen to bring both leads nearest the
# middle of their windows. They go ahead of the leaf buffer that drives the
# sram's clock pins.
proc tune_sram_branches {suffix offsets {keep_inside 0}} {
  set cell_delays {
    sg13g2_dlygate4sd1_1 {slow 0.28 fast 0.12}
    sg13g2_dlygate4sd2_1 {slow 0.36 fast 0.16}
    sg13g2_dlygate4sd3_1 {slow 0.66 fast 0.29}
  }
  set choices {
    {} sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1
    {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1} {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
    {sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd2_1} {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd1_1}
    {sg13g2_dlygate4sd3_1 sg13g2_dlygate4sd2_1}
  }
  set block [ord::get_db_block]
  set added 0
  dict for {name corners} $offsets {
    if {![dict exists $corners slow] || ![dict exists $corners fast]} continue

    # With keep_inside, a branch inside both windows is left as it is. On
    # global-route parasitics a delay cell ahead of the leaf took up to 40%
    # more than its table value at the fast corner, which pushed a lead
    # that had been inside its window below it.
    set inside $keep_inside
    foreach corner {slow fast} {
      lassign [dict get $corners $corner] arrival near
      lassign [dict get $::sram_lead_window $corner] low high
      if {$near - $arrival < $low || $near - $arrival > $high} {
        set inside 0
      }
    }
    if {$inside} continue

    set best {}
    set best_cost ""
    foreach choice $choices {
      set cost 0.0
      foreach corner {slow fast} {
        lassign [dict get $corners $corner] arrival near
        set lead [expr {$near - $arrival}]
        foreach master $choice {
          set lead [expr {$lead - [dict get $cell_delays $master $corner]}]
        }
        lassign [dict get $::sram_lead_window $corner] low high
        set cost [expr {max($cost, abs($lead - ($low + $high) / 2) / (($high - $low) / 2))}]
      }
      if {$best_cost eq "" || $cost < $best_cost} {
        set best $choice
        set best_cost $cost
      }
    }
    set leaf [output_driver [[[$block findInst $name] findITerm A_CLK] getNet]]
    set index 0
    foreach master $best {
      set input [$leaf findITerm A]
      set line [$input getNet]
      $input disconnect
      lassign [$leaf getLocation] x y
      set delay [add_buffer "[$leaf getName]_${suffix}_$index" $master $line $x $y]
      $input connect [[$delay findITerm X] getNet]
      incr index
      incr added
    }
    if {[llength $best] > 0} {
      utl::info FLW 953 "$name: [join $best { and }] ahead of its leaf buffer"
    }
  }
  return $added
}

# Setup repair can string dozens of rebuffer cells on a side path and then
# fail on it. Those chains are taken out, and the caller repairs setup again
# without new buffers. The list is checked first: an empty one would strip
# every buffer, the clock tree too.
proc remove_rebuffer_chains {} {
  set chained {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match rebuffer* [$inst getName]]} continue
    set driver [output_driver [[$inst findITerm A] getNet]]
    set loads [lsearch -all -inline -not [[[$inst findITerm X] getNet] getITerms] [$inst findITerm X]]
    if {($driver ne "" && [string match rebuffer* [$driver getName]])
        || ([llength $loads] == 1 && [string match rebuffer* [[[lindex $loads 0] getInst] getName]])} {
      lappend chained [$inst getName]
    }
  }
  if {[llength $chained] > 0} {
    utl::info FLW 955 "removing [llength $chained] chained rebuffer cells"
    remove_buffers {*}$chained
  }
  return [llength $chained]
}

# registers on port paths, by name
proc port_registers {} {
  set skipped {clk apb_pclk rst_n apb_presetn scan_en test_mode}
  set pins {}
  foreach port [all_inputs] {
    if {[get_full_name $port] in $skipped} continue
    lappend pins {*}[get_fanout -from $port -flat -endpoints_only]
  }
  foreach port [all_outputs] {
    lappend pins {*}[get_fanin -to $port -flat -startpoints_only]
  }
  set registers {}
  foreach pin $pins {
    if {[$pin is_top_level_port]} continue
    set inst [sta::sta_to_db_inst [$pin instance]]
    set master [$inst getMaster]
    if {![$master isSequential] || [string match sg13g2_slgcp* [$master getName]]} continue
    dict set registers [$inst getName] $inst
  }
  return $registers
}

# {register {corner early_ns}} against the mean of the register's clock
proc port_offsets {registers} {
  set latencies [::clock_arrival::latencies [::clock_arrival::macros]]
  set offsets {}
  dict for {clock pins} $latencies {
    set sums {}
    dict for {pin corners} $pins {
      dict for {corner time} $corners {
        dict lappend sums $corner $time
      }
    }
    dict for {pin corners} $pins {
      set name [[sta::sta_to_db_inst [$pin instance]] getName]
      if {![dict exists $registers $name]} continue
      dict for {corner time} $corners {
        set values [dict get $sums $corner]
        set mean [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]
        dict set offsets $name $corner [expr {($mean - $time) * 1e9}]
      }
    }
  }
  return $offsets
}

proc report_port_offsets {offsets channel title} {
  set worst {}
  dict for {name corners} $offsets {
    dict for {corner early} $corners {
      if {![dict exists $worst $corner] || abs($early) > abs([lindex [dict get $worst $corner] 0])} {
        dict set worst $corner [list $early $name]
      }
    }
  }
  puts $channel "$title: [dict size $offsets] port registers"
  dict for {corner entry} $worst {
    puts $channel [format "  %-5s largest offset from the mean %+.3f ns (%s, + is early)" $corner {*}$entry]
  }
}

# Antenna diodes at the srams. The abstract of a hardened block carries
# neither its inner wires nor the gates behind its pins, so check_antennas
# and repair_antennas judge a net into an sram without the metal that the
# sram's own wire adds (up to 41% of the limit on an input pin), and a net
# from an sram output without knowing on which metal the sram's driver
# joins it. An sg13g2_antennanp is therefore placed beside every input pin
# of every sram and beside every input pin that an sram output drives;
# legalization puts it in the nearest free site and the router joins it
# on the lowest metals. Each diode names its pin in the property
# antenna_pin, so the proc can run again after a repair adds cells and
# gives only new pins a diode.

# input pins of the srams and the input pins that sram outputs drive, each
# as {pin_name net x y}: the point is beside the pin, one row beyond the
# rows cut round the sram, or the driven cell's origin
proc sram_antenna_pins {} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set row_height [expr {round(3.78 * $dbu)}]
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net isSpecial]} continue
      set sig [$net getSigType]
      if {$sig eq "POWER" || $sig eq "GROUND"} continue
      if {[$iterm isInputSignal]} {
        set pin_box [$iterm getBBox]
        set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
        if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
          set y [expr {[$box yMin] - 2 * $row_height}]
        } else {
          set y [expr {[$box yMax] + $row_height}]
        }
        lappend pins [list "[$inst getName]/[[$iterm getMTerm] getName]" $net $x $y]
      } elseif {[$iterm isOutputSignal]} {
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [[$load_inst getMaster] isBlock]} continue
          if {[[$load_inst getMaster] getName] eq "sg13g2_antennanp"} continue
          lassign [$load_inst getLocation] x y
          lappend pins [list "[$load_inst getName]/[[$load getMTerm] getName]" $net $x $y]
        }
      }
    }
  }
  return $pins
}

# the diodes by the pin that they serve: {pin_name {inst ...}}
proc sram_diodes {} {
  set diodes {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne "sg13g2_antennanp"} continue
    set property [odb::dbStringProperty_find $inst antenna_pin]
    if {$property eq "NULL"} continue
    dict lappend diodes [$property getValue] $inst
  }
  return $diodes
}

# adds the missing diodes, placed at their points; returns the count
proc place_antenna_diodes {tag} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set master [[ord::get_db] findMaster sg13g2_antennanp]
  set diodes [sram_diodes]
  set pins [sram_antenna_pins]
  set added 0
  foreach pin $pins {
    lassign $pin name net x y
    set served 0
    if {[dict exists $diodes $name]} {
      foreach diode [dict get $diodes $name] {
        if {[[$diode findITerm A] getNet] eq $net} {
          set served 1
        }
      }
    }
    if {$served} continue
    set inst [odb::dbInst_create $block $master "sram_diode_${tag}_$added"]
    [$inst findITerm A] connect $net
    odb::dbStringProperty_create $inst antenna_pin $name
    $inst setLocation [expr {max(0, $x - round(0.72 * $dbu))}] [expr {max(0, $y)}]
    $inst setPlacementStatus PLACED
    incr added
  }
  utl::info FLW 970 "$tag: [llength $pins] sram pins and sram-driven pins, $added antenna diodes added"
  return $added
}

# Pins (as sram_antenna_pins finds them) with no diode of their own on
# their net, or with it further than limit um from the pin, written one to
# a line with the distance; returns the count.
proc report_antenna_diodes {channel limit} {
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set diodes [sram_diodes]
  set pins [sram_antenna_pins]
  set missing 0
  set far 0.0
  foreach pin $pins {
    lassign $pin name net x y
    set distance ""
    if {[dict exists $diodes $name]} {
      foreach diode [dict get $diodes $name] {
        if {[[$diode findITerm A] getNet] ne $net} continue
        lassign [$diode getLocation] dx dy
        set d [expr {(abs($dx - $x) + abs($dy - $y)) / double($dbu)}]
        if {$distance eq "" || $d < $distance} {
          set distance $d
        }
      }
    }
    if {$distance ne "" && $distance > $far} {
      set far $distance
    }
    if {$distance eq "" || $distance > $limit} {
      puts $channel [format "%-60s %-24s %s" $name [$net getName] \
        [expr {$distance eq "" ? "no diode" : [format "%.1f um" $distance]}]]
      incr missing
    }
  }
  puts $channel [format "%d pins, %d without a diode of their own within %.1f um; furthest diode %.1f um" \
    [llength $pins] $missing $limit $far]
  return $missing
}
