source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# clock port behind a clock pin, through clock gates and buffers
proc clock_source {net} {
  global clock_of
  set name [$net getName]
  if {[info exists clock_of($name)]} {
    return $clock_of($name)
  }
  set source ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set source [$bterm getName]
    }
  }
  if {$source eq ""} {
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} continue
      set driver [$iterm getInst]
      foreach input [$driver getITerms] {
        if {[$input isInputSignal] && [$input getNet] ne "NULL"
            && [[$input getMTerm] getName] in {CLK A}} {
          set source [clock_source [$input getNet]]
        }
      }
    }
  }
  set clock_of($name) $source
  return $source
}

# Scan flops by clock. The second stage of a synchronizer follows its first
# stage in the chain, so a first stage only ever feeds its own second stage
# and no chain ends on it. The second stage is the flop that the first
# stage's output drives, since synthesis may name it after the output port.
set units [dict create clk {} apb_pclk {} {} {}]
set flops {}
set first_stages {}
foreach inst [$block getInsts] {
  if {![is_scan_flop [[$inst getMaster] getName]]} continue
  regsub {\$.*$} [$inst getName] "" register
  if {[string match *stage1* $register]} {
    lappend first_stages $inst
  }
  lappend flops $inst
}
set second_stage {}
set following {}
foreach first $first_stages {
  set second ""
  foreach iterm [[[$first findITerm Q] getNet] getITerms] {
    set load [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "D" && [is_scan_flop [[$load getMaster] getName]]} {
      set second $load
    }
  }
  if {$second eq ""} {
    utl::error FLW 931 "synchronizer stage [$first getName] drives no flop"
  }
  dict set second_stage [$first getName] $second
  dict set following [$second getName] 1
}
foreach inst $flops {
  if {[dict exists $following [$inst getName]]} continue
  lassign [$inst getLocation] x y
  dict lappend units [clock_source [[$inst findITerm CLK] getNet]] [list $x $y $inst]
}
if {[llength [dict get $units {}]] > 0} {
  utl::error FLW 930 "[llength [dict get $units {}]] scan flops have no clock port behind them"
}

# Each chain covers a strip of the core, down its west half from the north
# edge and back up its east half, so that both of its ends lie near the
# north pins.
proc order_strip {strip} {
  set strip [lsort -integer -index 0 $strip]
  set half [expr {[llength $strip] / 2}]
  set down [lsort -integer -decreasing -index 1 [lrange $strip 0 [expr {$half - 1}]]]
  set up [lsort -integer -index 1 [lrange $strip $half end]]
  return [concat $down $up]
}

proc split_chains {members count} {
  set members [lsort -integer -index 0 $members]
  set chains {}
  set total [llength $members]
  for {set i 0} {$i < $count} {incr i} {
    set first [expr {$i * $total / $count}]
    set last [expr {($i + 1) * $total / $count - 1}]
    lappend chains [order_strip [lrange $members $first $last]]
  }
  return $chains
}

set chains [concat \
  [split_chains [dict get $units clk] $::env(SCAN_CHAINS_CORE)] \
  [split_chains [dict get $units apb_pclk] $::env(SCAN_CHAINS_HOST)]]

# stitch: scan_in[i] -> flops -> and2 with scan_en -> scan_out[i]
set scan_enable [[$block findBTerm scan_en] getNet]
set gate_master [$db findMaster sg13g2_and2_1]
set report [open $::env(REPORTS_DIR)/scan_chains.txt w]
set index 0
foreach chain $chains {
  set port_in [$block findBTerm "scan_in\[$index\]"]
  if {[$port_in getNet] eq "NULL"} {
    $port_in connect [odb::dbNet_create $block "scan_in_$index"]
  }
  set previous [$port_in getNet]
  set length 0
  foreach member $chain {
    set flop [lindex $member 2]
    set stages [list $flop]
    if {[dict exists $second_stage [$flop getName]]} {
      lappend stages [dict get $second_stage [$flop getName]]
    }
    foreach flop $stages {
      set scan_data [$flop findITerm SCD]
      $scan_data disconnect
      $scan_data connect $previous
      set previous [[$flop findITerm Q] getNet]
      set last $flop
      incr length
    }
  }

  # Stitched after global placement, the port already has its buffer, which
  # stays between the gate and the pin; its tie goes.
  set port_out [$block findBTerm "scan_out\[$index\]"]
  set out_net [odb::dbNet_create $block "scan_out_$index"]
  set port_buffer ""
  if {[$port_out getNet] ne "NULL"} {
    foreach iterm [[$port_out getNet] getITerms] {
      if {[$iterm isOutputSignal] && [string match output* [[$iterm getInst] getName]]} {
        set port_buffer [$iterm getInst]
      }
    }
  }
  if {$port_buffer ne ""} {
    set tied [[$port_buffer findITerm A] getNet]
    [$port_buffer findITerm A] disconnect
    [$port_buffer findITerm A] connect $out_net
  } else {
    # the port was tied when the port buffers went in, so it has none yet;
    # flow/port_buffers.tcl moves this one beside the pin
    set tied [$port_out getNet]
    $port_out disconnect
    set port_net [odb::dbNet_create $block "scan_out_port_$index"]
    $port_out connect $port_net
    set port_buffer [odb::dbInst_create $block [$db findMaster sg13g2_buf_4] "output_scan_$index"]
    [$port_buffer findITerm A] connect $out_net
    [$port_buffer findITerm X] connect $port_net
  }
  if {$tied ne "NULL" && [llength [$tied getBTerms]] == 0
      && [lsearch -all -not -exact [lmap pin [$tied getITerms] {$pin isOutputSignal}] 1] eq ""} {
    foreach iterm [$tied getITerms] {
      odb::dbInst_destroy [$iterm getInst]
    }
    odb::dbNet_destroy $tied
  }
  set gate [odb::dbInst_create $block $gate_master "scan_out_gate_$index"]
  [$gate findITerm A] connect $previous
  [$gate findITerm B] connect $scan_enable
  [$gate findITerm X] connect $out_net
  lassign [$last getLocation] x y
  $gate setLocation $x $y
  $gate setPlacementStatus PLACED
  if {[$port_buffer getPlacementStatus] ne "PLACED"} {
    $port_buffer setLocation $x $y
    $port_buffer setPlacementStatus PLACED
  }

  set clock [clock_source [[$last findITerm CLK] getNet]]
  puts $report [format "chain %d  clock %-8s  flops %5d  last %s" $index $clock $length [$last getName]]
  incr index
}
close $report
utl::info FLW 931 "stitched $index scan chains"
