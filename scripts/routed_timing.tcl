package require json

# both corners, cells and the srams listed in design.json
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
read_db $::env(ROUTED_DB)

# One session per mode and period. The extracted parasitics are read for
# each corner, so the fast corner is not timed with the slow one's.
set ::MODE $::env(MODE)
set ::CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc
set_propagated_clock [all_clocks]
read_spef -corner slow $::env(SPEF)
read_spef -corner fast $::env(SPEF)

set report [open $::env(REPORT) w]
puts $report "routed timing, mode $::MODE, clk [get_property [get_clocks clk] period] ns, extracted parasitics"
foreach corner {slow fast} {
  puts $report [format "%-5s setup wns %7.3f tns %9.3f   hold wns %7.3f tns %9.3f" $corner \
    [sta::worst_slack -scene $corner -max] [sta::total_negative_slack -scene $corner -max] \
    [sta::worst_slack -scene $corner -min] [sta::total_negative_slack -scene $corner -min]]
}
close $report
foreach corner {slow fast} {
  foreach side {max min} {
    sta::redirect_file_append_begin $::env(REPORT)
    puts "\n$corner corner, [expr {$side eq "max" ? "setup" : "hold"}]"
    report_checks -scenes $corner -path_delay $side -group_path_count 1 -fields {fanout cap slew} -digits 3
    sta::redirect_file_end
  }
}

# with REQUIRE_MET, a negative slack at either corner fails the run
if {[info exists ::env(REQUIRE_MET)] && $::env(REQUIRE_MET)} {
  foreach corner {slow fast} {
    foreach side {max min} {
      if {[sta::worst_slack -scene $corner -$side] < 0.0} {
        puts "ROUTED TIMING FAIL"
        exit 1
      }
    }
  }
  puts "ROUTED TIMING PASS"
}
