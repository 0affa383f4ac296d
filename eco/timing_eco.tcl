# Timing ECO on a routed database, run through the flow's 'run' target in a
# flow variant of its own. The source 6_final.odb and .sdc are copied into
# the variant as 5_route_a.odb and .sdc, and their parasitics are extracted
# in a session of its own (flow/extract.tcl) with the slow and fast corners
# at 1.12 and 0.88 times the kit's nominal capacitance, as sign-off takes
# them: extraction in this session would strip the router's minimum-area
# patches.
#
# Slew and capacitance, setup and hold repair act. Every other cell stays
# locked while the new and resized ones are legalized, and at most 2% of
# the instances may be added, resized or moved.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route_a.odb 5_route_a.sdc
source $::env(FLOW_DIR)/timing_summary.tcl
source $::env(FLOW_DIR)/margin.tcl
source $::env(FLOW_DIR)/procs.tcl

set block [ord::get_db_block]

# constraints at the variant's period, with the tree built
set ::CORE_PERIOD $::env(CORE_PERIOD)
read_extracted $::env(ECO_SPEF_STEM)

# Nets whose extracted wires do not join all of their pins. In run route-12
# the tie net net832 (a sg13g2_tielo, eight sram pins and their eight
# antenna diodes) was routed and joined, as LVS showed, but the extraction
# of its wire came out in two parts, and sign-off's parasitics check failed
# on it. Such nets are routed again with the ECO's changes.
proc partial_nets {} {
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  set nets {}
  set partial 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found \d+ partially unannotated drivers} $line]} {
      set partial 1
    } elseif {[regexp {^Found} $line]} {
      set partial 0
    } elseif {$partial && [regexp {^ (\S+)$} $line -> pin]} {
      dict set nets [get_full_name [get_nets -of_objects [get_pins $pin]]] 1
    }
  }
  return [dict keys $nets]
}
set partial [partial_nets]
utl::info FLW 984 "source database: [llength $partial] nets with partial parasitics: $partial"
timing_summary $::env(REPORTS_DIR)/eco_timing_before.txt "source database, extracted, before the ECO"


# the start, to count and to find what changed
proc cell_state {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}
proc net_pins {} {
  set pins {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set names {}
    foreach iterm [$net getITerms] {
      lappend names "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
    }
    dict set pins [$net getName] [lsort $names]
  }
  return $pins
}

remove_fillers
set instances [llength [$block getInsts]]
set limit [expr {int(0.02 * $instances)}]
set before [cell_state]
set before_pins [net_pins]

# every cell stays where it is unless the repair resizes it
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
  }
}

global_route -start_incremental

# late port registers
# The tree builder balances a gated branch against the free ones with
# chains of delaybuf cells, and sign-off holds every port register within
# 0.5 ns of its clock's mean arrival. Where a port register arrives more
# than ECO_LATE_PORT_NS after the mean at the slow corner, the chain cell
# nearest above it is taken out, which moves only its own branch earlier
# (about 0.11 ns). Revision A only: revision B keeps A's clock tree.
if {[info exists ::env(ECO_LATE_PORT_NS)] && $::env(ECO_LATE_PORT_NS) ne ""} {
  set late_report [open $::env(REPORTS_DIR)/eco_port_registers.txt w]
  set registers [port_registers]
  set offsets [port_offsets $registers]
  report_port_offsets $offsets $late_report "source database"
  set chain_cells {}
  dict for {name corners} $offsets {
    if {![dict exists $corners slow] || [dict get $corners slow] >= -$::env(ECO_LATE_PORT_NS)} continue
    set net [[[dict get $registers $name] findITerm CLK] getNet]
    for {set depth 0} {$depth < 40} {incr depth} {
      set driver [output_driver $net]
      if {$driver eq ""} break
      if {[string match delaybuf_* [$driver getName]]} {
        dict set chain_cells [$driver getName] $driver
        puts $late_report [format "  %-45s %+.3f ns, %s taken out" $name [dict get $corners slow] [$driver getName]]
        break
      }
      set input [$driver findITerm A]
      if {$input eq "NULL"} {
        set input [$driver findITerm CLK]
      }
      if {$input eq "NULL"} break
      set net [$input getNet]
    }
  }
  dict for {cell_name cell} $chain_cells {
    set input_net [[$cell findITerm A] getNet]
    set output_net [[$cell findITerm X] getNet]
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] eq $cell} continue
      $iterm disconnect
      $iterm connect $input_net
    }
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $output_net
  }
  close $late_report
  utl::info FLW 984 "ECO: [dict size $chain_cells] chain cells above late port registers taken out"
}
# balancing chains as delay cells
# With ECO_CHAIN_CELLS set, every run of three or more delaybuf cells on a
# clock net, each driving only the next, is replaced by the delay cells
# whose table delays come nearest the run's own at both corners. The chains
# toggle in every cycle, idle included.
if {[info exists ::env(ECO_CHAIN_CELLS)] && $::env(ECO_CHAIN_CELLS) ne ""} {
  set chain_report [open $::env(REPORTS_DIR)/eco_chain_cells.txt w]
  set chain_delays {sg13g2_dlygate4sd1_1 {slow 0.28 fast 0.12} sg13g2_dlygate4sd2_1 {slow 0.36 fast 0.16}
    sg13g2_dlygate4sd3_1 {slow 0.66 fast 0.29}}
  # every set of up to four delay cells
  set chain_choices {}
  set masters [dict keys $chain_delays]
  foreach first {0 1 2 3} {
    foreach second {0 1 2 3} {
      foreach third {0 1 2 3} {
        foreach fourth {0 1 2 3} {
          set choice {}
          foreach pick [list $first $second $third $fourth] {
            if {$pick > 0} {
              lappend choice [lindex $masters [expr {$pick - 1}]]
            }
          }
          if {[llength $choice] > 0 && [lsearch -exact $chain_choices [lsort $choice]] < 0} {
            lappend chain_choices [lsort $choice]
          }
        }
      }
    }
  }

  # chain heads: a delaybuf whose driver is no delaybuf with a single load
  proc chain_next {inst} {
    set loads {}
    foreach iterm [[[$inst findITerm X] getNet] getITerms] {
      if {[$iterm getInst] ne $inst} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match delaybuf_* [[lindex $loads 0] getName]]} {
      return [lindex $loads 0]
    }
    return ""
  }
  set heads {}
  foreach inst [$block getInsts] {
    if {![string match delaybuf_* [$inst getName]]} continue
    set driver [output_driver [[$inst findITerm A] getNet]]
    if {$driver ne "" && [string match delaybuf_* [$driver getName]] && [chain_next $driver] eq $inst} continue
    lappend heads $inst
  }

  # {corner seconds} of the latest rising clock arrival at a pin
  proc pin_arrival {pin_name} {
    set vertex [lindex [[lindex [get_pins $pin_name] 0] vertices] 0]
    set found {}
    dict for {key time} [::clock_arrival::edges $vertex rise max] {
      lassign $key clock corner edge
      if {$edge eq "rise"} {
        dict set found $corner $time
      }
    }
    return $found
  }

  set replaced 0
  set removed_cells 0
  foreach head $heads {
    set chain [list $head]
    while {[set next [chain_next [lindex $chain end]]] ne ""} {
      lappend chain $next
    }
    if {[llength $chain] < 3} continue
    set last [lindex $chain end]
    set start [pin_arrival "[$head getName]/A"]
    set end [pin_arrival "[$last getName]/X"]
    if {![dict exists $start slow] || ![dict exists $end slow] || ![dict exists $start fast] || ![dict exists $end fast]} continue
    set delay [dict create slow [expr {([dict get $end slow] - [dict get $start slow]) * 1e9}] \
      fast [expr {([dict get $end fast] - [dict get $start fast]) * 1e9}]]
    set costs {}
    foreach choice $chain_choices {
      set cost 0.0
      foreach corner {slow fast} {
        set sum 0.0
        foreach master $choice {
          set sum [expr {$sum + [dict get $chain_delays $master $corner]}]
        }
        set cost [expr {max($cost, abs($sum - [dict get $delay $corner]))}]
      }
      lappend costs [list $cost [llength $choice] $choice]
    }
    # fewest cells within 0.05 ns of the closest match
    set closest [lindex [lsort -real -index 0 $costs] 0 0]
    set best_cost ""
    foreach entry [lsort -integer -index 1 [lsort -real -index 0 $costs]] {
      lassign $entry cost count choice
      if {$cost <= $closest + 0.05} {
        set best $choice
        set best_cost $cost
        break
      }
    }
    set head_name [$head getName]
    set input_net [[$head findITerm A] getNet]
    set output_net [[$last findITerm X] getNet]
    set locations {}
    foreach inst $chain {
      lappend locations [$inst getLocation]
    }
    set loads {}
    foreach iterm [$output_net getITerms] {
      if {[$iterm getInst] ne $last} {
        lappend loads $iterm
      }
    }
    foreach iterm $loads {
      $iterm disconnect
    }
    foreach inst $chain {
      set net [[$inst findITerm X] getNet]
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
    set line $input_net
    set index 0
    foreach master $best {
      lassign [lindex $locations [expr {$index * [llength $locations] / [llength $best]}]] x y
      set cell [add_buffer "chain_${replaced}_$index" $master $line $x $y]
      set line [[$cell findITerm X] getNet]
      incr index
    }
    foreach iterm $loads {
      $iterm connect $line
    }
    puts $chain_report [format "%-24s %2d cells, %.3f / %.3f ns: %s (table %.3f off)" $head_name [llength $chain] \
      [dict get $delay slow] [dict get $delay fast] [join $best { and }] $best_cost]
    incr replaced
    incr removed_cells [llength $chain]
  }
  close $chain_report
  utl::info FLW 985 "ECO: $replaced balancing chains of $removed_cells cells replaced by delay cells"
}

# the weakest buffers are barred, as in the repair rounds (flow/route_post.tcl)
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
repair_design -slew_margin 15 -cap_margin 15
unset_dont_use {sg13g2_buf_1 sg13g2_buf_2}
buffer_slow_nets eco 0.85
# Setup is repaired by resizing and pin swaps: rebuffering builds its trees
# from the global routes kept in the database, and on revision A of run
# route-8 it stopped the stage with RSZ-0074 on a net whose guides no
# longer reached one of its pins (_23104_, whose loads the rounds had
# moved); buffer removal crashed (signal 11, in
# Resizer::estimateSlewsAfterBufferRemoval) on the same database at a
# 0.5 ns margin (run route-9).
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal \
  -max_buffer_percent 1 -verbose
repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -max_buffer_percent 1 -verbose
timing_summary $::env(REPORTS_DIR)/eco_timing_repaired.txt "after the ECO's repair, before routing"

# new and resized cells are legalized, the rest stay locked
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "LOCKED"} {
      $inst setPlacementStatus PLACED
    }
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose

# the changes, against the 2% budget
proc count_changes {before} {
  set block [ord::get_db_block]
  set counts {added 0 resized 0 moved 0 removed 0}
  set changed {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
    set name [$inst getName]
    set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
    if {![dict exists $before $name]} {
      dict incr counts added
      dict set changed $name 1
    } elseif {[lindex [dict get $before $name] 0] ne [lindex $now 0]} {
      dict incr counts resized
      dict set changed $name 1
    } elseif {[dict get $before $name] ne $now} {
      dict incr counts moved
      dict set changed $name 1
    }
  }
  dict for {name state} $before {
    if {[$block findInst $name] eq "NULL"} {
      dict incr counts removed
    }
  }
  return [list $counts $changed]
}

proc report_changes {file mode title counts instances} {
  set total [tcl::mathop::+ {*}[dict values $counts]]
  set report [open $file $mode]
  puts $report [format "%-30s added %d, resized %d, moved %d, removed %d: %d of %d (%.3f%%, limit 2%%)" $title \
    [dict get $counts added] [dict get $counts resized] [dict get $counts moved] [dict get $counts removed] \
    $total $instances [expr {100.0 * $total / $instances}]]
  close $report
  return $total
}

lassign [count_changes $before] counts changed_insts
set changes [report_changes $::env(REPORTS_DIR)/eco_changes.txt w "after legalization" $counts $instances]
if {$changes > $limit} {
  utl::error FLW 980 "the ECO changes $changes instances, more than 2% ($limit)"
}
utl::info FLW 981 "ECO: [dict get $counts added] added, [dict get $counts resized] resized,\
  [dict get $counts moved] moved, [dict get $counts removed] removed of $instances"

# wires of every net whose pins changed, moved or were resized go
set rerouted 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set names {}
  set touched 0
  foreach iterm [$net getITerms] {
    set inst_name [[$iterm getInst] getName]
    lappend names "$inst_name/[[$iterm getMTerm] getName]"
    if {[dict exists $changed_insts $inst_name]} {
      set touched 1
    }
  }
  set name [$net getName]
  if {$touched || ![dict exists $before_pins $name] || [dict get $before_pins $name] ne [lsort $names]
      || $name in $partial} {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    incr rerouted
  }
}
utl::info FLW 982 "ECO: $rerouted nets to route again"
global_connect
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion.rpt

set route_args [list -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -verbose 1]
detailed_route {*}$route_args
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas -ratio_margin 30
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $::env(REPORTS_DIR)/eco_antennas.log

# The routed wires are extracted from a copy, as sign-off extracts them, and
# a net whose parasitics still do not join all of its pins is routed again,
# up to twice.
proc extract_copy {} {
  set copy $::env(OBJECTS_DIR)/5_eco_extract.odb
  set spef $::env(OBJECTS_DIR)/5_eco_check.spef
  write_db $copy
  exec env EXTRACT_DB=$copy EXTRACT_SPEF=$spef EXTRACT_CORNERS=[list slow:1.12 fast:0.88] \
    $::env(OPENROAD_EXE) -exit -no_init -threads $::env(NUM_CORES) $::env(FLOW_DIR)/extract.tcl \
    >@ stdout 2>@ stderr
  file delete $copy
  read_extracted [file rootname $spef]
}
for {set round 1} {$round <= 3} {incr round} {
  extract_copy
  set partial [partial_nets]
  utl::info FLW 985 "routed ECO, check $round: [llength $partial] nets with partial parasitics: $partial"
  if {[llength $partial] == 0 || $round == 3} break
  global_route -start_incremental
  foreach name $partial {
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/eco_congestion_partial_$round.rpt
  detailed_route {*}$route_args
}
if {[llength $partial] > 0} {
  utl::warn FLW 986 "[llength $partial] nets keep partial parasitics after the ECO: $partial"
}

filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

# The router and the antenna repair can still move neighbours, so the
# changes are counted again on the database that is written, as sign-off
# counts them.
lassign [count_changes $before] counts
set changes [report_changes $::env(REPORTS_DIR)/eco_changes.txt a "written database" $counts $instances]
if {$changes > $limit} {
  utl::error FLW 983 "the routed ECO changes $changes instances, more than 2% ($limit)"
}

orfs_write_db $::env(RESULTS_DIR)/5_route.odb
write_sdc $::env(RESULTS_DIR)/5_route.sdc
