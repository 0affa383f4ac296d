# setup and hold at each corner, with the worst path of each
proc timing_summary {file title} {
  set report [open $file w]
  puts $report "$title, clk [get_property [get_clocks clk] period] ns"
  foreach corner {slow fast} {
    puts $report [format "%-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner \
      [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
      [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
  }
  puts $report [format "setup violations %d, hold violations %d" \
    [sta::endpoint_violation_count max] [sta::endpoint_violation_count min]]
  close $report
  foreach corner {slow fast} {
    foreach side {max min} {
      sta::redirect_file_append_begin $file
      puts "\n$corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
      report_checks -scenes $corner -path_delay $side -fields {fanout cap slew} -digits 3
      sta::redirect_file_end
    }
  }
}
