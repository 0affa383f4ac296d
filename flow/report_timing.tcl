package require json

# slow corner: cells, then the srams listed in design.json
set design [json::json2dict [read [open $::env(PROJECT_ROOT)/design.json]]]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [dict get $design macros] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(PLACED_DB)

# functional mode at the flow period, ideal clocks, placement parasitics
set ::MODE func
read_sdc $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
estimate_parasitics -placement

set report [open $::env(REPORT) w]
set clock_gates [llength [get_cells -hierarchical -filter "ref_name == sg13g2_slgcp_1"]]
set scan_flops [llength [get_cells -hierarchical -filter "ref_name =~ sg13g2_sdfrbpq_*"]]
puts $report "placed timing, slow_1p08V_125C, func mode, clk [get_property [get_clocks clk] period] ns"
puts $report "scan flops $scan_flops, clock gates $clock_gates, 5% derates, 0.25 ns setup uncertainty"
puts $report [format "wns %.3f ns" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $report [format "tns %.3f ns" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
puts $report [format "setup violations %d" [sta::endpoint_violation_count max]]
puts $report ""

# worst ten endpoints over every path group
set worst {}
foreach path [find_timing_paths -path_delay max -group_path_count 10 -endpoint_path_count 1] {
  lappend worst [list [get_property $path slack] [get_full_name [get_property $path startpoint]] \
    [get_full_name [get_property $path endpoint]]]
}
puts $report [format "%8s  %-52s  %s" slack startpoint endpoint]
foreach path [lrange [lsort -real -index 0 $worst] 0 9] {
  puts $report [format "%8.3f  %-52s  %s" {*}$path]
}
puts $report ""
close $report

# the worst path in full
sta::redirect_file_append_begin $::env(REPORT)
report_checks -path_delay max -fields {fanout cap slew}
sta::redirect_file_end
