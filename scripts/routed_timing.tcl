package require json
source $::env(PROJECT_ROOT)/flow/spef_scale.tcl

# One session per mode, period and corner, as sign-off times them: the
# corner's Liberty alone, the extracted parasitics with the corner's
# capacitance factor, then the constraints, so that the port budgets count
# from the clock arrivals on the extracted tree.
set corner $::env(CORNER)
set corners {
  slow {1.12 sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {1.0 sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {0.88 sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}
lassign [dict get $corners $corner] factor cells srams

set design [json::json2dict [read [open $::env(PROJECT_ROOT)/design.json]]]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib
foreach macro [dict get $design macros] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$srams.lib
}
read_db $::env(ROUTED_DB)

set spef [file rootname $::env(REPORT)]_$corner.spef
scale_spef $::env(SPEF) $spef $factor
read_spef $spef
file delete $spef

set ::MODE $::env(MODE)
set ::CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc

set setup [sta::worst_slack -max]
set hold [sta::worst_slack -min]
set report [open $::env(REPORT) w]
puts $report "routed timing, mode $::MODE, clk [get_property [get_clocks clk] period] ns, corner $corner, capacitance x $factor"
puts $report [format "%-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner \
  $setup [sta::total_negative_slack -max] $hold [sta::total_negative_slack -min]]
close $report
foreach side {max min} {
  sta::redirect_file_append_begin $::env(REPORT)
  puts "\n$corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
  report_checks -path_delay $side -group_path_count 1 -fields {fanout cap slew} -digits 3
  sta::redirect_file_end
}

# with REQUIRE_MET, a negative slack fails the run
if {[info exists ::env(REQUIRE_MET)] && $::env(REQUIRE_MET)} {
  if {$setup < 0.0 || $hold < 0.0} {
    puts "ROUTED TIMING FAIL"
    exit 1
  }
  puts "ROUTED TIMING PASS"
}
