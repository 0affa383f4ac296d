package require json

proc fail {message} {
  puts "IDLE POWER FAIL: $message"
  exit 1
}

foreach name {DESIGN_DB ACTIVITY SCOPE RESULT SDC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach file [list $::env(DESIGN_DB) $::env(ACTIVITY) $::env(SDC)] {
  if {![file exists $file]} {
    fail "missing $file"
  }
}

# typical corner, cells and the srams of design.json
set kit $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
set design [json::json2dict [read [open $::env(PROJECT_ROOT)/design.json]]]
set libraries [list $kit/sg13g2_stdcell/lib/sg13g2_stdcell_typ_1p20V_25C.lib]
foreach macro [dict get $design macros] {
  lappend libraries $kit/sg13g2_sram/lib/${macro}_typ_1p20V_25C.lib
}
foreach library $libraries {
  if {![file exists $library]} {
    fail "missing $library"
  }
  read_liberty $library
}
read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# functional mode, loads, drivers and periods of the sign-off SDC
set ::MODE func
read_sdc $::env(SDC)
set period [get_property [get_clocks clk] period]
if {[info exists ::env(CLK_PERIOD)]
    && abs($::env(CLK_PERIOD) - $period) > 0.01 * $period} {
  fail "the simulation ran clk at $::env(CLK_PERIOD) ns, the SDC at $period ns"
}

# Parasitics follow the database: a SPEF when one is given, extraction on a
# routed database, and placement estimates before routing.
set routed 0
foreach net [$block getNets] {
  if {[$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "missing $::env(SPEF)"
  }
  read_spef $::env(SPEF)
  set parasitics "SPEF $::env(SPEF)"
} elseif {$routed} {
  set rules $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
  if {![file exists $rules]} {
    fail "missing $rules"
  }
  set spef [file rootname $::env(RESULT)].spef
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $rules
  write_spef $spef
  read_spef $spef
  set parasitics "extracted into $spef"
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

# activity
if {[catch {read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)} message]} {
  fail "read_vcd: $message"
}
sta::redirect_string_begin
report_activity_annotation
set annotation [sta::redirect_string_end]
set counts {}
foreach {line origin count} [regexp -all -inline {(\w+)\s+(\d+)} $annotation] {
  dict incr counts $origin $count
}
set pins 0
dict for {origin count} $counts {
  incr pins $count
}
set annotated [expr {[dict exists $counts vcd] ? [dict get $counts vcd] : 0}]
if {$pins == 0} {
  fail "no pins in the activity report"
}
set fraction [expr {double($annotated) / $pins}]

# power by group
sta::redirect_string_begin
report_power -format json -digits 6
set report [sta::redirect_string_end]
if {[catch {json::json2dict $report} groups]} {
  fail "report_power gave no readable result"
}
foreach group {Total Macro Pad Sequential Combinational Clock} {
  if {![dict exists $groups $group total]} {
    fail "report_power has no $group group"
  }
  set power($group) [dict get $groups $group total]
}
set cells [expr {$power(Total) - $power(Macro) - $power(Pad)}]
report_power

# Enable duty of each clock gate, and cell power by clock branch: a clock
# port or a gate, with the flops and clock buffers behind it. Everything
# else counts as logic.
set clock_ports {}
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    lappend clock_ports [get_full_name $source]
  }
}
set buffer_pattern {^sg13g2_(buf|inv|dlygate\w*)_\d+$}

proc branch {net} {
  global clock_ports buffer_pattern
  for {set steps 0} {$steps < 100 && $net ne "NULL"} {incr steps} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [expr {[$bterm getName] in $clock_ports ? [$bterm getName] : "logic"}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "logic"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return [string map {u_power. "" .u_icg "" \\ ""} [$driver getName]]
    }
    if {![regexp $buffer_pattern $master]} {
      return "logic"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "logic"
}

set result [open $::env(RESULT) w]
set scene [sta::cmd_scene]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} continue
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" && [regexp $buffer_pattern [$master getName]]} {
    set clock [$inst findITerm A]
  }
  set name logic
  if {$clock ne "NULL" && [$clock getNet] ne "NULL"} {
    set name [branch [$clock getNet]]
  }
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
  if {![info exists branch_power($name)]} {
    set branch_power($name) 0.0
  }
  set branch_power($name) [expr {$branch_power($name) + [lindex [sta::instance_power $sta_inst $scene] 3]}]
  if {[string match sg13g2_*lgcp_* [$master getName]]} {
    set enable [get_property [get_pins [$inst getName]/GATE] activity]
    puts $result [format "enable %s %.3f" [string map {u_power. "" .u_icg "" \\ ""} [$inst getName]] [lindex $enable 1]]
  }
}
foreach name [lsort [array names branch_power]] {
  puts $result [format "branch %s %.4f" $name [expr {$branch_power($name) * 1e3}]]
}
puts $result [format "standard_cells_mw %.4f" [expr {$cells * 1e3}]]
puts $result [format "macros_mw %.4f" [expr {$power(Macro) * 1e3}]]
puts $result [format "sequential_mw %.4f" [expr {$power(Sequential) * 1e3}]]
puts $result [format "combinational_mw %.4f" [expr {$power(Combinational) * 1e3}]]
puts $result [format "clock_mw %.4f" [expr {$power(Clock) * 1e3}]]
puts $result [format "annotated %.4f" $fraction]
puts $result "parasitics $parasitics"
close $result

puts [format "standard cells %.3f mW, srams %.3f mW, %d of %d pins annotated (%.1f%%), %s" \
  [expr {$cells * 1e3}] [expr {$power(Macro) * 1e3}] $annotated $pins [expr {100.0 * $fraction}] $parasitics]
if {$fraction < 0.9} {
  fail "only [format %.1f [expr {100.0 * $fraction}]]% of pins have activity from $::env(ACTIVITY)"
}
