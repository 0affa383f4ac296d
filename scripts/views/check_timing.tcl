source $::env(PROJECT_ROOT)/scripts/views/corners.tcl

set file $::env(CHECK_FILE)
set reference [read [open $::env(CHECK_REFERENCE)]]
set design [dict get $reference design]
set ports [dict get $reference ports]

proc verdict {ok detail} {
  puts "verdict [expr {$ok ? "ok" : "FAIL"}] $detail"
  exit [expr {!$ok}]
}

# runs a command with OpenSTA's messages caught, and fails on any error or warning
proc quietly {label command} {
  sta::redirect_string_begin
  set failed [catch {uplevel #0 $command} message]
  set text [sta::redirect_string_end]
  if {$failed} {
    verdict 0 "$label: $message"
  }
  set warnings [regexp -all -inline -line {^(?:Warning|Error).*$} $text]
  if {[llength $warnings]} {
    puts [join $warnings \n]
    verdict 0 "$label: [llength $warnings] warnings, first: [lindex $warnings 0]"
  }
  return $text
}

proc link_netlist {netlist corner} {
  foreach library [corner_libraries $corner] {
    quietly "read_liberty [file tail $library]" [list read_liberty $library]
  }
  quietly "read_verilog" [list read_verilog $netlist]
  quietly "link_design" [list link_design $::design]
}

switch $::env(CHECK_KIND) {
  liberty {
    quietly read_liberty [list read_liberty $file]
    set cells [get_lib_cells -quiet */$design]
    if {[llength $cells] != 1} {
      verdict 0 "[llength $cells] cells named $design"
    }
    set cell [lindex $cells 0]
    # get_lib_pins lists each bus and each of its bits
    set names [lmap pin [get_lib_pins [get_full_name $cell]/*] {get_name $pin}]
    set bits 0
    set extra {}
    foreach name $names {
      if {$name in $ports} {
        incr bits
      } elseif {[lsearch -glob $ports "$name\\\[*"] < 0} {
        lappend extra $name
      }
    }
    set missing {}
    foreach port $ports {
      if {$port ni $names} {
        lappend missing $port
      }
    }
    if {[llength $missing] || [llength $extra]} {
      verdict 0 "cell $design: [llength $missing] ports missing ([lrange $missing 0 3]), [llength $extra] unknown ([lrange $extra 0 3])"
    }
    set clock [get_lib_pins [get_full_name $cell]/clk]
    if {![get_property $clock is_clock]} {
      verdict 0 "cell $design: clk is no clock pin"
    }
    set text [read [open $file]]
    foreach net [dict get $reference supplies] {
      if {![regexp "\n *pg_pin\\($net\\)" $text]} {
        verdict 0 "cell $design has no pg_pin $net"
      }
    }
    verdict 1 "cell [get_full_name $cell], $bits of [llength $ports] pins, pg_pins [dict get $reference supplies]"
  }
  sdc {
    set text [read [open $file]]
    if {![string match "# $design, revision *" $text]} {
      verdict 0 "no note of its origin at the top"
    }
    if {[regexp -line {^\s*source\M.*$} $text line]} {
      verdict 0 "sources another file: $line"
    }
    link_netlist $::env(CHECK_NETLIST) slow
    quietly read_sdc [list read_sdc $file]
    set periods {}
    dict for {name period} $::env(CHECK_PERIODS) {
      set clock [get_clocks -quiet $name]
      if {$clock eq ""} {
        verdict 0 "no clock $name"
      }
      set found [format %g [get_property $clock period]]
      if {abs($found - $period) > 1e-4} {
        verdict 0 "$name at $found ns, not $period ns"
      }
      lappend periods "$name $found ns"
    }
    verdict 1 "read on [file tail $::env(CHECK_NETLIST)] without warnings, [join $periods {, }]"
  }
  spef {
    link_netlist $::env(CHECK_NETLIST) $::env(CHECK_CORNER)
    quietly read_spef [list read_spef $file]
    set annotation [quietly report_parasitic_annotation {report_parasitic_annotation -report_unannotated}]
    if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} \
            $annotation -> unannotated listed partial]} {
      verdict 0 "report_parasitic_annotation gave no counts"
    }
    # a driver without parasitics is fine only where nothing loads it, as
    # with the clock tree's dummy loads and unused sram outputs
    set names [regexp -all -inline {\S+} $listed]
    if {[llength $names] != $unannotated} {
      verdict 0 "report_parasitic_annotation listed [llength $names] of $unannotated drivers"
    }
    set floating 0
    foreach name $names {
      set pin [sta::find_pin $name]
      if {$pin eq "NULL"} {
        verdict 0 "unannotated driver $name not found"
      }
      set net [$pin net]
      if {$net ne "NULL" && [llength [get_pins -of_objects $net]] + [llength [get_ports -quiet -of_objects $net]] > 1} {
        verdict 0 "driver $name has loads but no parasitics"
      }
      incr floating
    }
    if {$partial > 0} {
      verdict 0 "$partial drivers partially annotated"
    }
    verdict 1 "read on [file tail $::env(CHECK_NETLIST)] without warnings, every loaded driver annotated ($floating without loads)"
  }
}
verdict 0 "unknown kind $::env(CHECK_KIND)"
