read_db $::env(DESIGN_DB)
set block [ord::get_db_block]

# netlist for simulation, without supply pins
write_verilog $::env(NETLIST)

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc input_port {net} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      return [$bterm getName]
    }
  }
  return ""
}

proc is_buffer {master} {
  return [regexp {^sg13g2_(buf|dlygate\w*)_\d+$} $master]
}

proc is_inverter {master} {
  return [regexp {^sg13g2_inv_\d+$} $master]
}

# port behind a net, through buffers, inverters and clock gates
proc source_port {net} {
  for {set steps 0} {$steps < 100} {incr steps} {
    set port [input_port $net]
    if {$port ne ""} {
      return $port
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      return ""
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[is_buffer $master] || [is_inverter $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_*lgcp_* $master]} {
      set net [[$inst findITerm CLK] getNet]
    } else {
      return ""
    }
    if {$net eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Verilog spelling of a net name, as write_verilog gives it
proc verilog_name {name} {
  set plain [string map {\\ ""} $name]
  if {[regexp {^[A-Za-z_][A-Za-z0-9_]*$} $plain]} {
    return $plain
  }
  return "\\$plain "
}

# Each chain is traced back from its scan_out port to its scan_in port. A
# scan flop is entered at Q and left at SCD, buffers and inverters are
# passed, and the output gate is passed on the input that scan_en does not
# drive. Any other driver breaks the chain.
set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}

set chains_file [open $::env(CHAINS) w]
set members_file [open $::env(MEMBERS) w]
set broken 0
set chained 0
set chain_count 0
while {[$block findBTerm "scan_out\[$chain_count\]"] ne "NULL"} {
  incr chain_count
}
if {$chain_count == 0} {
  utl::error DFT 1 "no scan_out ports in $::env(DESIGN_DB)"
}

for {set index 0} {$index < $chain_count} {incr index} {
  set net [[$block findBTerm "scan_out\[$index\]"] getNet]
  set flops {}
  set inverted 0
  set failure ""
  for {set steps 0} {$failure eq ""} {incr steps} {
    if {$net eq "NULL"} {
      set failure "unconnected pin"
      break
    }
    if {$steps > 1000000} {
      set failure "loop"
      break
    }
    set port [input_port $net]
    if {$port ne ""} {
      if {$port ne "scan_in\[$index\]"} {
        set failure "reaches port $port"
      }
      break
    }
    set iterm [driver $net]
    if {$iterm eq ""} {
      set failure "net [$net getName] has no driver"
      break
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    set pin [[$iterm getMTerm] getName]
    if {[string match sg13g2_sdf* $master] && $pin eq "Q"} {
      set scan_data [[$inst findITerm SCD] getNet]
      if {$scan_data eq "NULL"} {
        set failure "[$inst getName] has no scan data"
        break
      }
      lappend flops [list [$inst getName] [$scan_data getName]]
      set net $scan_data
    } elseif {[is_buffer $master]} {
      set net [[$inst findITerm A] getNet]
    } elseif {[is_inverter $master]} {
      set inverted [expr {!$inverted}]
      set net [[$inst findITerm A] getNet]
    } elseif {[string match sg13g2_and2_* $master] && [llength $flops] == 0} {
      set a [[$inst findITerm A] getNet]
      set b [[$inst findITerm B] getNet]
      if {$b ne "NULL" && [source_port $b] eq "scan_en"} {
        set net $a
      } elseif {$a ne "NULL" && [source_port $a] eq "scan_en"} {
        set net $b
      } else {
        set failure "output gate [$inst getName] is not enabled by scan_en"
      }
    } else {
      set failure "driven by [$inst getName] ($master/$pin)"
    }
  }

  set length [llength $flops]
  incr chained $length
  set clock ""
  if {$length > 0} {
    set last [$block findInst [lindex $flops 0 0]]
    set clock [source_port [[$last findITerm CLK] getNet]]
  }
  if {$failure ne ""} {
    puts [format "chain %d  broken after %d flops from scan_out: %s" $index $length $failure]
    incr broken
    continue
  }
  puts $chains_file [format "%d %s %d %d" $index $clock $length $inverted]
  puts [format "chain %d  clock %-8s  flops %5d  inverted %d" $index $clock $length $inverted]

  # members from scan_in on, with the Verilog name of the net on SCD
  set position 0
  foreach flop [lreverse $flops] {
    lassign $flop name scan_data
    incr position
    puts $members_file [format "%d\t%d\t%s\t%s" $index $position [verilog_name $scan_data] [verilog_name $name]]
  }
}
close $chains_file
close $members_file

puts "scan flops $scan_flops, in chains $chained"
if {$broken > 0} {
  utl::error DFT 2 "$broken scan chains are broken in $::env(DESIGN_DB)"
}
if {$chained != $scan_flops} {
  utl::error DFT 3 "[expr {$scan_flops - $chained}] scan flops are in no chain"
}
