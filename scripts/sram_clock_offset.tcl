# Every sram clock pin must lead the registers that drive its inputs and
# capture its outputs by the window below, at each corner. The lower bound
# and a register's clock-to-output cover the two-port B_DIN hold (1.03 ns
# slow, 0.40 ns fast), and the upper bound limits the setup lost by the
# input paths.
set ::sram_lead_window {slow {0.60 1.00} fast {0.25 0.55}}

# arrival of the rising clock at a pin, midway between early and late, by corner (ns)
proc clock_arrival {pin} {
  set vertex [lindex [$pin vertices] 0]
  set times {}
  foreach side {min max} {
    set paths [$vertex path_iterator rise $side]
    while {[$paths has_next]} {
      set path [$paths next]
      if {![regexp {^\S+ (\S+) \S+ \S+ \^ \(clock (?:prop|ideal)\)} [$path tag] -> corner]} continue
      dict lappend times $corner [expr {[$path arrival] * 1e9}]
    }
    $paths finish
  }
  set found {}
  dict for {corner values} $times {
    dict set found $corner [expr {([tcl::mathfunc::min {*}$values] + [tcl::mathfunc::max {*}$values]) / 2}]
  }
  return $found
}

proc is_register {inst} {
  set master [$inst getMaster]
  return [expr {[$master isSequential] && [$inst findITerm CLK] ne "NULL"
    && ![string match *lgcp* [$master getName]]}]
}

# registers reached from an iterm through at most depth gates
proc register_cone {iterm direction depth} {
  set found {}
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ni {SIGNAL}} {
    return $found
  }
  foreach other [$net getITerms] {
    if {$direction eq "in" && ![$other isOutputSignal]} continue
    if {$direction eq "out" && ![$other isInputSignal]} continue
    set inst [$other getInst]
    if {[[$inst getMaster] isBlock]} continue
    if {[is_register $inst]} {
      dict set found [$inst getName] $inst
    } elseif {$depth > 0} {
      foreach next [$inst getITerms] {
        if {$direction eq "in" && ![$next isInputSignal]} continue
        if {$direction eq "out" && ![$next isOutputSignal]} continue
        set found [dict merge $found [register_cone $next $direction [expr {$depth - 1}]]]
      }
    }
  }
  return $found
}

# registers that drive or capture one sram
proc sram_registers {sram} {
  set found {}
  foreach iterm [$sram getITerms] {
    set pin [[$iterm getMTerm] getName]
    if {[string match *CLK $pin] || [string match *BIST* $pin] || [string match *DLY $pin]} continue
    if {[$iterm isInputSignal]} {
      set found [dict merge $found [register_cone $iterm in 6]]
    } elseif {[$iterm isOutputSignal]} {
      set found [dict merge $found [register_cone $iterm out 3]]
    }
  }
  return [dict values $found]
}

proc mean {values} {
  return [expr {[tcl::mathop::+ {*}$values] / double([llength $values])}]
}

# {sram {corner {sram_arrival registers_mean registers_skew registers unit_mean unit_skew units}}}
proc sram_offsets {} {
  sta::worst_slack_cmd max
  set block [ord::get_db_block]
  set srams {}
  set units {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend srams $inst
      dict set units [lindex [split [$inst getName] .] 0] {}
    }
  }
  foreach inst [$block getInsts] {
    set unit [lindex [split [$inst getName] .] 0]
    if {[dict exists $units $unit] && [is_register $inst]} {
      dict lappend units $unit $inst
    }
  }

  set unit_arrivals {}
  dict for {unit registers} $units {
    foreach register $registers {
      dict for {corner time} [clock_arrival [sta::find_pin "[$register getName]/CLK"]] {
        dict lappend unit_arrivals [list $unit $corner] $time
      }
    }
  }

  set result {}
  foreach sram [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams] {
    set name [$sram getName]
    set unit [lindex [split $name .] 0]
    set sram_times {}
    foreach pin {A_CLK B_CLK} {
      if {[$sram findITerm $pin] eq "NULL" || [[$sram findITerm $pin] getNet] eq "NULL"} continue
      dict for {corner time} [clock_arrival [sta::find_pin "$name/$pin"]] {
        dict lappend sram_times $corner $time
      }
    }
    set register_times {}
    set registers [sram_registers $sram]
    foreach register $registers {
      dict for {corner time} [clock_arrival [sta::find_pin "[$register getName]/CLK"]] {
        dict lappend register_times $corner $time
      }
    }
    if {![dict size $sram_times] || ![dict size $register_times]} {
      dict set result $name none {}
      continue
    }
    dict for {corner times} $sram_times {
      if {![dict exists $register_times $corner]} continue
      set near [dict get $register_times $corner]
      set all [dict get $unit_arrivals [list $unit $corner]]
      dict set result $name $corner [list [mean $times] [mean $near] \
        [expr {[tcl::mathfunc::max {*}$near] - [tcl::mathfunc::min {*}$near]}] [llength $near] \
        [mean $all] [expr {[tcl::mathfunc::max {*}$all] - [tcl::mathfunc::min {*}$all]}] [llength $all]]
    }
  }
  return $result
}

# prints the table and returns the number of leads outside the window
proc report_sram_offsets {offsets {channel stdout}} {
  set misses 0
  puts $channel [format "%-28s %-5s %7s %7s %6s %6s %5s %7s %6s %6s  %s" sram corner clock \
    regs lead skew count unit lead skew window]
  dict for {name corners} $offsets {
    dict for {corner figures} $corners {
      if {$corner eq "none"} {
        puts $channel [format "%-28s no clock or no registers found  MISS" $name]
        incr misses
        continue
      }
      lassign $figures arrival near near_skew near_count unit unit_skew unit_count
      set lead [expr {$near - $arrival}]
      set verdict ""
      if {[dict exists $::sram_lead_window $corner]} {
        lassign [dict get $::sram_lead_window $corner] low high
        if {$lead < $low || $lead > $high} {
          set verdict "MISS"
          incr misses
        } else {
          set verdict "ok"
        }
      }
      puts $channel [format "%-28s %-5s %7.3f %7.3f %6.3f %6.3f %5d %7.3f %6.3f %6.3f  %s" \
        $name $corner $arrival $near $lead $near_skew $near_count $unit \
        [expr {$unit - $arrival}] $unit_skew $verdict]
    }
  }
  return $misses
}

if {[info exists ::sram_offset_procs_only]} {
  return
}

# standalone: database and parasitics of the last stage, both corners
package require json
set design [json::json2dict [read [open $::env(PROJECT_ROOT)/design.json]]]
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
define_corners slow fast
read_liberty -corner slow $platform/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty -corner fast $platform/sg13g2_stdcell_fast_1p32V_m40C.lib
foreach macro [dict get $design macros] {
  read_liberty -corner slow $sram_lib/${macro}_slow_1p08V_125C.lib
  read_liberty -corner fast $sram_lib/${macro}_fast_1p32V_m55C.lib
}
read_db $::env(OFFSET_DB)

set ::MODE func
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc
set_propagated_clock [all_clocks]
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
if {[info exists ::env(OFFSET_SPEF)] && [file exists $::env(OFFSET_SPEF)]} {
  read_spef -corner slow $::env(OFFSET_SPEF)
  read_spef -corner fast $::env(OFFSET_SPEF)
  set parasitics "extracted, $::env(OFFSET_SPEF)"
} else {
  estimate_parasitics -placement
  set parasitics "placement estimate"
}

puts "sram clock lead over their registers, func mode, clk [get_property [get_clocks clk] period] ns"
puts "database $::env(OFFSET_DB), $parasitics"
puts "window (ns): $::sram_lead_window"
puts "clock: arrival at the sram clock pins; regs: mean arrival of the registers that drive"
puts "or capture the sram; unit: mean arrival (insertion delay) of every register of its unit"
set misses [report_sram_offsets [sram_offsets]]
if {$misses > 0} {
  puts "sram clock offset: $misses leads outside the window"
  exit 1
}
puts "sram clock offset: every lead inside the window"
