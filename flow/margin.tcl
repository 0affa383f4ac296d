# parasitics as sign-off takes them
# Each corner reads its own extracted SPEF, and the constraints are read
# again afterwards, so that the port budgets count from the clock arrivals
# on the extracted tree, as in sign-off.
proc read_extracted {stem} {
  read_spef -corner slow ${stem}_slow.spef
  read_spef -corner fast ${stem}_fast.spef
  set ::clock_tree_built 1
  source $::env(JESSORE_SDC)
}

# The limits are the SDC's 1.0 ns and the srams' 0.5952 ns at the slow
# corner, whose slews are the highest.
proc input_slew_ratios {} {
  set ratios {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input"} continue
    set slew [get_property $pin slew_max]
    if {$slew eq "" || $slew < 0.3} continue
    set iterm [sta::sta_to_db_pin $pin]
    set limit [expr {[[[$iterm getInst] getMaster] isBlock] ? 0.5952 : 1.0}]
    lappend ratios [list [expr {$slew / $limit}] $iterm]
  }
  return $ratios
}

# worst slew ratio over the inputs with its pin, and capacitance ratio at
# the pin of least capacitance slack
proc electrical_ratios {} {
  set slew 0.0
  set worst_pin none
  foreach entry [input_slew_ratios] {
    lassign $entry ratio iterm
    if {$ratio > $slew} {
      set slew $ratio
      set worst_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
  }
  list $slew [expr {1.0 - [sta::max_capacitance_check_slack_limit]}] $worst_pin
}

# Slew repair on extracted wires
# repair_design finds long routed nets over its margin but leaves them, since
# it estimates the wire of a net it would rebuffer without a route (EST-0027);
# in run route-5 a nand2_2 drove 0.20 pF over 480 um to a slew of 0.996 ns.
# Every signal net with an input over the threshold gets a buffer beside its
# driver for all of its loads.
proc buffer_slow_nets {round threshold} {
  set clock_nets {}
  foreach net [sta::find_all_clk_nets] {
    dict set clock_nets [$net getName] 1
  }
  set nets {}
  foreach entry [input_slew_ratios] {
    lassign $entry ratio iterm
    if {$ratio < $threshold || [$iterm getNet] eq "NULL"} continue
    set net [$iterm getNet]
    if {[dict exists $clock_nets [$net getName]] || [$net isSpecial] || [llength [$net getBTerms]]} continue
    dict set nets [$net getName] $net
  }

  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  dict for {name net} $nets {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$driver eq "" || [[[$driver getInst] getMaster] isBlock]} {
      utl::warn FLW 964 "net $name is over the slew threshold but has no cell driver"
      continue
    }
    set box [$driver getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set loads [get_pins -of_objects [get_nets $name] -filter "direction == input"]
    # insert_buffer appends a number to both names, so equal stems let a
    # buffer and a net of two counts come out with one name (slew_1_2 and
    # slew_1_25 gave slew_1_2525737 twice in run route-10), which the
    # netlist readers of sign-off and Verilator refuse
    insert_buffer -buffer_cell sg13g2_buf_8 -net $name -load_pins $loads -location [list $x $y] \
      -buffer_name "slew_${round}_${count}_buffer" -net_name "slew_${round}_${count}_net"
    incr count
  }
  utl::info FLW 963 "round $round: $count nets over [expr {round(100 * $threshold)}]% of the slew limit buffered at the driver"
}
