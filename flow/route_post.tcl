# Repair on extracted parasitics, after detailed routing (POST_DETAIL_ROUTE_TCL)
#
# Global routing's estimate misses the detours that detailed routing takes
# round the sram rows: in run route-2, 78 pins came out over the 1.0 ns slew
# limit at the slow corner, up to 1.5 ns, and one sram output over its
# 64 fF limit, although repair at global route had met both with 20% to
# spare. Here the routed wires are extracted and each corner is timed as
# sign-off times it. Slew, capacitance and any hold or setup miss are
# repaired against them, and only the nets whose pins changed are routed
# again.
source $::env(FLOW_DIR)/timing_summary.tcl
source $::env(FLOW_DIR)/margin.tcl
source $::env(FLOW_DIR)/procs.tcl

# extraction of a copy in a session of its own (flow/extract.tcl), since it
# would strip the router's minimum-area patches from this database
proc extract_routed {} {
  set copy $::env(OBJECTS_DIR)/5_2_route_extract.odb
  set spef $::env(OBJECTS_DIR)/5_2_route_repair.spef
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef EXTRACT_CORNERS=[list slow:1.12 fast:0.88] \
    $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl \
    >@ stdout 2>@ stderr
  file delete $copy
  read_extracted [file rootname $spef]
}

# the netlist and placement before repair, to find the nets it touches
proc netlist_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state inst [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] {
      lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set state net [$net getName] [lsort $pins]
  }
  return $state
}

extract_routed
timing_summary $::env(REPORTS_DIR)/5_route_timing_before_repair.txt "detailed route, before repair"

# The resizer leaves nets that a macro pin drives alone, so an sram output
# that loads more than 75% of its 64 fF gets a buffer beside the pin (in run
# route-3, u_replay.u_bank0 A_DOUT[4] drove 64.8 fF of wire to a read gate
# 235 um away, 72 fF at sign-off's slow corner).
proc buffer_sram_outputs {round} {
  set block [ord::get_db_block]
  set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set box [$inst getBBox]
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} continue
      set net_name [[$iterm getNet] getName]
      set net [get_nets $net_name]
      if {[$net capacitance slow max] <= 48e-15} continue
      set loads [get_pins -of_objects $net -filter "direction == input"]
      if {[llength $loads] == 0} continue
      set pin_box [$iterm getBBox]
      set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2.0 / $dbu}]
      if {[$pin_box yMin] - [$box yMin] < [$box yMax] - [$pin_box yMax]} {
        set y [expr {[$box yMin] / double($dbu) - 5.0}]
      } else {
        set y [expr {[$box yMax] / double($dbu) + 2.0}]
      }
      insert_buffer -buffer_cell sg13g2_buf_4 -net $net_name -load_pins $loads -location [list $x $y] \
        -buffer_name "sram_out_${round}_${count}_buffer" -net_name "sram_out_${round}_${count}_net"
      incr count
    }
  }
  utl::info FLW 962 "round $round: $count sram outputs buffered beside the pin"
}

# one round: repair on the extracted wires, then route the changed nets
proc repair_round {round} {
  set block [ord::get_db_block]
  set before [netlist_state]

  # repair_design splits a long routed net from estimates, and with
  # sg13g2_buf_1 the last piece came out over the limit once routed: 196 um
  # to u_fft.u_store3.u_macro/B_DIN[15] at 142.6% in release 1.1, and 330 to
  # 470 um to three sram data pins at up to 188% in run route-7. The weakest
  # buffers are barred while it runs, and nets measured over 85% are
  # buffered first.
  global_route -start_incremental
  buffer_slow_nets $round 0.85
  set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  log_cmd repair_design -verbose -slew_margin 25 -cap_margin 25
  unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
  buffer_sram_outputs $round
  if {[sta::worst_slack -max] < 0} {
    repair_timing_helper -setup -skip_buffering
  }
  if {[sta::worst_slack -min] < 0} {
    repair_timing_helper -hold
  }
  # cells that repair put between an sram output and its loads get their
  # antenna diodes too (flow/procs.tcl, place_antenna_diodes)
  place_antenna_diodes route_$round

  # Every cell that repair left as it was stays locked while the new and
  # resized ones are legalized, as in the ECO stages. Free, they moved: in
  # release 2.0 round 1 shifted the untouched port buffer of
  # rpl_req_count[4] by 21 um, and its rerouted net took 256 fF of wire
  # through a gap in the replay buffer's inner sram row.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $before inst $name]
        && [dict get $before inst $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  utl::info FLW 965 "round $round: [llength $locked] unchanged cells locked during legalization"
  check_placement -verbose

  # wires of every net whose pins changed, moved or were resized go
  set changed_insts {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before inst $name] || [dict get $before inst $name] ne $now} {
      dict set changed_insts $name 1
    }
  }
  set rerouted 0
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    set moved 0
    foreach iterm [$net getITerms] {
      set inst_name [[$iterm getInst] getName]
      lappend pins "$inst_name/[[$iterm getMTerm] getName]"
      if {[dict exists $changed_insts $inst_name]} {
        set moved 1
      }
    }
    set name [$net getName]
    if {$moved || ![dict exists $before net $name] || [dict get $before net $name] ne [lsort $pins]} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      incr rerouted
    }
  }
  utl::info FLW 960 "round $round: [dict size $changed_insts] cells added, resized or moved; $rerouted nets to route again"
  global_connect
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_route_repair_$round.rpt
  detailed_route {*}$::all_args

  # the new wires get the same antenna repair as the first ones
  set rounds 0
  while {[check_antennas] && $rounds < 3} {
    repair_antennas -ratio_margin 30
    detailed_route {*}$::all_args
    incr rounds
  }
  global_connect
  extract_routed
}

# Another round follows while the rerouted wires leave a pin over 85% of
# its slew or capacitance limit, or a hold miss.
for {set round 1} {$round <= 3} {incr round} {
  repair_round $round
  lassign [electrical_ratios] slew_ratio cap_ratio slew_pin
  set hold [sta::worst_slack -min]
  utl::info FLW 961 [format "round %d: worst slew %.1f%% (%s), capacitance %.1f%% of the limit, hold %.3f ns, setup %.3f ns" \
    $round [expr {100 * $slew_ratio}] $slew_pin [expr {100 * $cap_ratio}] $hold [sta::worst_slack -max]]
  if {$slew_ratio <= 0.85 && $cap_ratio <= 0.85 && $hold >= 0} break
}

timing_summary $::env(REPORTS_DIR)/5_route_timing.txt "detailed route, after repair"
report_check_types -max_slew -max_capacitance -verbose > $::env(REPORTS_DIR)/5_route_electrical.txt
set diodes [open $::env(REPORTS_DIR)/5_route_diodes.txt w]
report_antenna_diodes $diodes 30.0
close $diodes
