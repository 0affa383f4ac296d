source $::env(FLOW_DIR)/procs.tcl
set ::sram_offset_procs_only 1
source $::env(PROJECT_ROOT)/scripts/sram_clock_offset.tcl
source $::env(FLOW_DIR)/timing_summary.tcl

# The routed clock wires detour round the sram rows, which the placement
# estimate did not see: the fft tree comes out about 0.5 ns later than the
# others. The sram branches are therefore tuned once more on global-route
# parasitics, after the stage's own repair.
estimate_parasitics -global_routing
set offsets [sram_offsets]
set report [open $::env(REPORTS_DIR)/5_sram_offset.txt w]
puts $report "global route, after repair"
report_sram_offsets $offsets $report

# Cells edited in outside the resizer leave it refusing any later repair
# on global-route parasitics (EST-0104), so the branches are tuned after the
# stage's repair, with the estimator on placement parasitics.
estimate_parasitics -placement
global_route -start_incremental
tune_sram_branches grt $offsets 1
place_antenna_diodes grt
global_connect
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_post_sram.rpt

# antennas
repair_antennas -iterations 5 -ratio_margin 30
check_placement -verbose
global_connect
check_antennas -report_file $::env(REPORTS_DIR)/5_grt_antennas.log
set diodes [open $::env(REPORTS_DIR)/5_grt_diodes.txt w]
report_antenna_diodes $diodes 30.0
close $diodes

estimate_parasitics -global_routing
timing_summary $::env(REPORTS_DIR)/5_grt_timing.txt "global route"
puts $report "after the sram branches were tuned"
report_sram_offsets [sram_offsets] $report
close $report
