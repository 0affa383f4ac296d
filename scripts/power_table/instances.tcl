package require json

proc fail {message} {
  puts "POWER TABLE FAIL: $message"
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

# typical corner, the sign-off power corner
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

set ::MODE func
read_sdc $::env(SDC)

# sign-off parasitics when given, placement estimates before routing
if {[info exists ::env(SPEF)] && $::env(SPEF) ne ""} {
  if {![file exists $::env(SPEF)]} {
    fail "missing $::env(SPEF)"
  }
  read_spef $::env(SPEF)
} else {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
}
if {[catch {read_vcd -scope $::env(SCOPE) $::env(ACTIVITY)} message]} {
  fail "read_vcd: $message"
}

# totals as report_power groups them, to check the sum of the rows
sta::redirect_string_begin
report_power -format json -digits 6
set report [sta::redirect_string_end]
if {[catch {json::json2dict $report} groups]} {
  fail "report_power gave no readable result"
}
foreach group {Total Macro Sequential Combinational Clock} {
  if {![dict exists $groups $group total]} {
    fail "report_power has no $group group"
  }
}

# clock branch of an instance: the clock port or gate above it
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
        return [expr {[$bterm getName] in $clock_ports ? [$bterm getName] : "-"}]
      }
    }
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return "-"
    }
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_*lgcp_* $master]} {
      return [string map {\\ "" .u_icg ""} [$driver getName]]
    }
    if {![regexp $buffer_pattern $master]} {
      return "-"
    }
    set net [[$driver findITerm A] getNet]
  }
  return "-"
}

# kind, branch and power of each instance
set scene [sta::cmd_scene]
set instances {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set sta_inst [sta::find_instance [$inst getName]]
  if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
  set clock_pin ""
  set q_net ""
  if {[$master isBlock]} {
    set kind macro
    set clock_pin [$inst findITerm A_CLK]
  } elseif {[string match sg13g2_*lgcp_* $master_name]} {
    set kind gate
    set clock_pin [$inst findITerm CLK]
  } elseif {[$master isSequential]} {
    set kind flop
    set clock_pin [$inst findITerm CLK]
    set q [$inst findITerm Q]
    if {$q ne "NULL" && [$q getNet] ne "NULL"} {
      set q_net [[$q getNet] getName]
    }
  } else {
    # tree buffers, and the tree's dummy loads, whose outputs are open
    set kind logic
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"} {
        set kind clock
        set clock_pin [$inst findITerm A]
      }
    }
  }
  set name -
  if {$clock_pin ne "" && $clock_pin ne "NULL" && [$clock_pin getNet] ne "NULL"} {
    set name [branch [$clock_pin getNet]]
  }
  set kind_of($inst) $kind
  set branch_of($inst) $name
  set q_of($inst) $q_net
  set power_of($inst) [lrange [sta::instance_power $sta_inst $scene] 0 3]
  lappend instances $inst
}

# Logic takes the unit of the nearest register or sram that it feeds, by a
# breadth-first walk back from all of them at once.
set queue {}
foreach inst $instances {
  if {$kind_of($inst) in {flop macro gate}} {
    set name [string map {\\ ""} [$inst getName]]
    set unit_of($inst) [lindex [split $name .] 0]
    lappend queue $inst
  }
}
while {[llength $queue] > 0} {
  set next {}
  foreach inst $queue {
    foreach iterm [$inst getITerms] {
      if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} continue
      foreach source [[$iterm getNet] getITerms] {
        if {![$source isOutputSignal]} continue
        set driver [$source getInst]
        if {[info exists kind_of($driver)] && $kind_of($driver) eq "logic"
            && ![info exists unit_of($driver)]} {
          set unit_of($driver) $unit_of($inst)
          lappend next $driver
        }
      }
    }
  }
  set queue $next
}

set result [open $::env(RESULT) w]
puts $result "instance,master,kind,unit,branch,q_net,internal_w,switching_w,leakage_w,total_w"
foreach inst $instances {
  set unit [expr {[info exists unit_of($inst)] ? $unit_of($inst) : "-"}]
  puts $result [format "%s,%s,%s,%s,%s,%s,%.6e,%.6e,%.6e,%.6e" [string map {\\ "" , ";"} [$inst getName]] \
    [[$inst getMaster] getName] $kind_of($inst) $unit $branch_of($inst) [string map {\\ "" , ";"} $q_of($inst)] \
    {*}$power_of($inst)]
}
close $result
set rows [llength $instances]

puts [format "report_power total %.6e macro %.6e sequential %.6e combinational %.6e clock %.6e" \
  [dict get $groups Total total] [dict get $groups Macro total] [dict get $groups Sequential total] \
  [dict get $groups Combinational total] [dict get $groups Clock total]]
puts "instances $rows"
