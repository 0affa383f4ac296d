set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

source $::env(FLOW_DIR)/procs.tcl

# sram branch of each gate
# A strong buffer at the gate starts one repeated line to each sram of the
# unit, ending in a buffer beside its clock pins. The branch has none of the
# tree's clustering levels, so the srams are clocked ahead of the registers.
set repeater_spacing [expr {400 * $dbu}]
set macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

# a repeater that falls on a macro goes to the macro's nearer edge
proc clear_of_macros {x y boxes} {
  set margin [expr {10 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
  foreach box $boxes {
    lassign $box left bottom right top
    if {$x > $left && $x < $right && $y > $bottom && $y < $top} {
      set y [expr {$y - $bottom < $top - $y ? $bottom - $margin : $top + $margin}]
    }
  }
  return [list $x $y]
}

set groups {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin net_name
  dict lappend groups $net_name [list $inst_name $pin]
}
dict for {net_name pins} $groups {
  set net [$block findNet $net_name]
  set gate [output_driver $net]
  if {$gate eq "" || [[$gate getMaster] getName] ne "sg13g2_slgcp_1"} {
    utl::error FLW 951 "$net_name is no longer driven by its clock gate"
  }
  lassign [$gate getLocation] gate_x gate_y
  set root [add_buffer "${net_name}_sram" sg13g2_buf_16 $net $gate_x $gate_y]

  set srams {}
  foreach entry $pins {
    dict lappend srams [lindex $entry 0] [lindex $entry 1]
  }
  set index 0
  dict for {inst_name sram_pins} $srams {
    set sram [$block findInst $inst_name]
    set pin_box [[$sram findITerm [lindex $sram_pins 0]] getBBox]
    set macro_box [$sram getBBox]
    set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
    if {[$pin_box yMin] - [$macro_box yMin] < [$macro_box yMax] - [$pin_box yMax]} {
      set y [expr {[$macro_box yMin] - 8 * $dbu}]
    } else {
      set y [expr {[$macro_box yMax] + 4 * $dbu}]
    }
    set line [[$root findITerm X] getNet]
    set length [expr {abs($x - $gate_x) + abs($y - $gate_y)}]
    set repeaters [expr {int(ceil(double($length) / $repeater_spacing)) - 1}]
    for {set step 1} {$step <= $repeaters} {incr step} {
      set fraction [expr {double($step) / ($repeaters + 1)}]
      lassign [clear_of_macros [expr {round($gate_x + $fraction * ($x - $gate_x))}] \
        [expr {round($gate_y + $fraction * ($y - $gate_y))}] $macro_boxes] repeater_x repeater_y
      set repeater [add_buffer "${net_name}_sram_${index}_$step" sg13g2_buf_16 $line $repeater_x $repeater_y]
      set line [[$repeater findITerm X] getNet]
    }
    set leaf [add_buffer "${net_name}_sram_$index" sg13g2_buf_8 $line $x $y]
    foreach pin $sram_pins {
      [$sram findITerm $pin] connect [[$leaf findITerm X] getNet]
    }
    incr index
  }
  utl::info FLW 952 "$net_name: sram branch to [dict size $srams] srams"
}
global_connect

# far sinks
# Now and then the tree hangs a register straight on an upper-level net
# whose wire runs round an sram row (u_fft.bin_last, 177 ps of clock slew at
# the typical corner, in run route-2). Each register whose clock pin lies
# more than far_sink_distance from its driver gets a buffer of its own
# beside it, so that the long wire ends in a buffer's input.
set far_sink_distance [expr {120 * $dbu}]
set far_sinks 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} continue
  if {[string match sg13g2_slgcp* [$master getName]]} continue
  set net [$clock_pin getNet]
  set driver [output_driver $net]
  if {$driver eq ""} continue
  lassign [$driver getLocation] driver_x driver_y
  lassign [$inst getLocation] sink_x sink_y
  if {abs($sink_x - $driver_x) + abs($sink_y - $driver_y) <= $far_sink_distance} continue
  set local [add_buffer "far_sink_clock_$far_sinks" sg13g2_buf_2 $net $sink_x [expr {$sink_y + 3780}]]
  $clock_pin disconnect
  $clock_pin connect [[$local findITerm X] getNet]
  incr far_sinks
}
utl::info FLW 956 "$far_sinks registers more than [expr {$far_sink_distance / $dbu}] um from their clock driver got a buffer beside them"
global_connect

# The branches are tuned on the clocks alone. The constraints are read again
# only afterwards, because their port delays refer to the registers' mean
# clock arrival, which the tuning moves, and can't be replaced once set.
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Where a sram does not lead its registers by the window's lower bound, the
# registers are made later: one delay cell goes in at the root of every
# register tree, the always-on one and each gate's, so that registers stay
# balanced with each other. Each sram then gets its own delay cells
# (tune_sram_branches).
set ::sram_offset_procs_only 1
source $::env(PROJECT_ROOT)/scripts/sram_clock_offset.tcl
set report [open $::env(REPORTS_DIR)/4_sram_offset.txt w]
puts $report "sram branches built"
report_sram_offsets [sram_offsets] $report

# worst shortfall below the window, in sg13g2_dlygate4sd1_1 delays
proc shortfall {offsets} {
  set worst 0.0
  dict for {name corners} $offsets {
    dict for {corner figures} $corners {
      if {![dict exists $::sram_lead_window $corner]} continue
      lassign $figures arrival near
      set low [lindex [dict get $::sram_lead_window $corner] 0]
      set worst [expr {max($worst, ($low + 0.03 - ($near - $arrival)) / ($corner eq "fast" ? 0.12 : 0.28))}]
    }
  }
  return $worst
}

set tree_roots [list [$block findNet clk_regs]]
foreach net_name [dict keys $groups] {
  lappend tree_roots [$block findNet $net_name]
}
# a leaf gate's tree is made later with the root gate's tree above it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "sg13g2_slgcp_1" || ![string match u_power.* [$inst getName]]} continue
  set net [[$inst findITerm GCLK] getNet]
  if {[lsearch $tree_roots $net] < 0} {
    lappend tree_roots $net
  }
}
for {set round 0} {$round < 3} {incr round} {
  set need [shortfall [sram_offsets]]
  if {$need <= 0.0} break
  set master [expr {$need > 1.5 ? "sg13g2_dlygate4sd2_1" : "sg13g2_dlygate4sd1_1"}]
  foreach net $tree_roots {
    set driver [output_driver $net]
    lassign [$driver getLocation] x y
    set later [add_buffer "[$net getName]_later_$round" $master $net $x $y]
    set later_net [[$later findITerm X] getNet]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {$inst eq $driver || $inst eq $later || ![$iterm isInputSignal]} continue
      # the sram branch stays early
      if {[string match *_sram [$inst getName]]} continue
      $iterm disconnect
      $iterm connect $later_net
    }
  }
  utl::info FLW 954 "[llength $tree_roots] register trees made later by one $master"
  global_connect
  estimate_parasitics -placement
}
puts $report "register trees made later"
report_sram_offsets [sram_offsets] $report

if {[tune_sram_branches delay [sram_offsets]] > 0} {
  global_connect
  estimate_parasitics -placement
}
puts $report "after delay cells"
report_sram_offsets [sram_offsets] $report
close $report

# port registers near the mean
# Sign-off holds each register on a port path within 0.5 ns of its clock's
# mean arrival. The small gated trees of the front end came out 0.5 to
# 0.6 ns early (run route-10), so a port register more than port_early ns
# ahead of the mean gets delay cells in front of its clock pin.
source /opt/signoff/sdc.tcl
set port_early 0.25
set port_report [open $::env(REPORTS_DIR)/4_port_registers.txt w]

set registers [port_registers]
set offsets [port_offsets $registers]
report_port_offsets $offsets $port_report "after the tree"
set port_delays {
  {} sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
  sg13g2_dlygate4sd3_1 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1}
}
set cell_delays {sg13g2_dlygate4sd1_1 {slow 0.28 fast 0.12} sg13g2_dlygate4sd2_1 {slow 0.36 fast 0.16}
  sg13g2_dlygate4sd3_1 {slow 0.66 fast 0.29}}
set delayed 0
dict for {name corners} $offsets {
  if {[tcl::mathfunc::max {*}[dict values $corners]] <= $port_early} continue
  set best {}
  set best_cost ""
  foreach choice $port_delays {
    set cost 0.0
    dict for {corner early} $corners {
      foreach master $choice {
        set early [expr {$early - [dict get $cell_delays $master $corner]}]
      }
      set cost [expr {max($cost, abs($early))}]
    }
    if {$best_cost eq "" || $cost < $best_cost} {
      set best $choice
      set best_cost $cost
    }
  }
  set inst [dict get $registers $name]
  set clock_pin [$inst findITerm CLK]
  set line [$clock_pin getNet]
  lassign [$inst getLocation] x y
  set index 0
  foreach master $best {
    set delay [add_buffer "port_clock_${delayed}_$index" $master $line $x $y]
    set line [[$delay findITerm X] getNet]
    incr index
  }
  $clock_pin disconnect
  $clock_pin connect $line
  puts $port_report [format "  %-50s %s" $name [join $best { and }]]
  incr delayed
}
utl::info FLW 957 "$delayed port registers more than $port_early ns ahead of their clock's mean got delay cells"
if {$delayed > 0} {
  global_connect
  estimate_parasitics -placement
  report_port_offsets [port_offsets $registers] $port_report "after delay cells"
}
close $port_report

set ::clock_tree_built 1
source $::env(JESSORE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

source $::env(FLOW_DIR)/timing_summary.tcl
timing_summary $::env(REPORTS_DIR)/4_cts_timing_unrepaired.txt "after the tree, before repair"

# The enable flops moved to the clock root now drive long nets, so slew and
# capacitance are repaired ahead of timing.
repair_design_helper

# setup and hold at both corners
repair_timing_helper -setup

if {[remove_rebuffer_chains] > 0} {
  repair_timing_helper -setup -skip_buffering
}
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

timing_summary $::env(REPORTS_DIR)/4_cts_timing.txt "after the tree and repair"
set report [open $::env(REPORTS_DIR)/4_sram_offset.txt a]
puts $report "after repair"
report_sram_offsets [sram_offsets] $report
close $report
