package require json
source $::env(PROJECT_ROOT)/flow/spef_scale.tcl

# A run of consecutive buffers and inverters that costs more than
# CHAINS_LIMIT on a setup path near the worst fails the check. Release
# 2.0's revision B met 8.333 ns with 21 sg13g2_buf_1 in one run (2.99 ns)
# whose two ends lie 6 um apart (run placement-6).
proc fail {message} {
  puts "REPEATER CHAINS FAIL $message"
  exit 1
}

foreach name {CHAINS_DB CHAINS_REPORT CORE_PERIOD} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set window [expr {[info exists ::env(CHAINS_WINDOW)] ? $::env(CHAINS_WINDOW) : 0.05}]
set limit [expr {[info exists ::env(CHAINS_LIMIT)] ? $::env(CHAINS_LIMIT) : 1.0}]
set per_endpoint [expr {[info exists ::env(CHAINS_PATHS_PER_ENDPOINT)] ? $::env(CHAINS_PATHS_PER_ENDPOINT) : 4}]
set spef [expr {[info exists ::env(CHAINS_SPEF)] ? $::env(CHAINS_SPEF) : ""}]
if {![file exists $::env(CHAINS_DB)]} {
  fail "no database $::env(CHAINS_DB)"
}
if {$spef ne "" && ![file exists $spef]} {
  fail "no parasitics $spef"
}

# slow corner, cells and srams
set design [json::json2dict [read [open $::env(PROJECT_ROOT)/design.json]]]
read_liberty $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/sg13g2_stdcell_slow_1p08V_125C.lib
foreach macro [dict get $design macros] {
  read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_slow_1p08V_125C.lib
}
read_db $::env(CHAINS_DB)

# Extracted wires with the slow corner's capacitance factor, as the routed
# timing reads them, or else the database's own global routes.
if {$spef ne ""} {
  set scaled [file rootname $::env(CHAINS_REPORT)]_slow.spef
  scale_spef $spef $scaled 1.12
  read_spef $scaled
  file delete $scaled
  set wires "extracted ([file tail $spef], capacitance x 1.12)"
} else {
  if {![grt::have_routes]} {
    fail "$::env(CHAINS_DB) holds no global routes and no parasitics were given"
  }
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -global_routing
  set wires "global routes"
}

set ::MODE func
set ::CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc

set worst [sta::worst_slack -max]
if {$worst > 1e10} {
  fail "no constrained setup path"
}
set period [get_property [get_clocks clk] period]
set bound [expr {$worst + $window * $period}]

# longest run of buffers and inverters on each path
proc is_repeater {pin} {
  set cell [get_lib_cells -quiet -of_objects [get_cells -of_objects $pin]]
  if {$cell eq ""} {
    return 0
  }
  return [expr {[get_property $cell is_buffer] || [get_property $cell is_inverter]}]
}

proc longest_chain {path} {
  set best [list 0.0 0 "" ""]
  set previous_arrival ""
  set chain_start ""
  set delay 0.0
  set count 0
  set first ""
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    set arrival [get_property $point arrival]
    if {$previous_arrival eq ""} {
      set previous_arrival $arrival
      continue
    }
    if {[get_property $pin direction] ne "output"} continue
    if {[is_repeater $pin]} {
      if {$count == 0} {
        set first [get_full_name [get_cells -of_objects $pin]]
      }
      set delay [expr {$delay + $arrival - $previous_arrival}]
      incr count
      if {$delay > [lindex $best 0]} {
        set best [list $delay $count $first [get_full_name [get_cells -of_objects $pin]]]
      }
    } else {
      set delay 0.0
      set count 0
    }
    set previous_arrival $arrival
  }
  return $best
}

set paths [find_timing_paths -path_delay max -group_path_count 1000000 \
  -endpoint_path_count $per_endpoint -unique_paths_to_endpoint -slack_max $bound -sort_by_slack]
if {[llength $paths] == 0} {
  fail "no setup path within [format %.3f $bound] ns"
}

set rows {}
set endpoints [dict create]
foreach path $paths {
  set endpoint [get_full_name [get_property $path endpoint]]
  dict set endpoints $endpoint 1
  lassign [longest_chain $path] delay count first last
  lappend rows [list $delay $count [get_property $path slack] \
    [get_full_name [get_property $path startpoint]] $endpoint $first $last]
}
set rows [lsort -real -decreasing -index 0 $rows]

set report [open $::env(CHAINS_REPORT) w]
puts $report "repeater chains on setup paths, clk $period ns, slow corner, $wires"
puts $report "database $::env(CHAINS_DB)"
puts $report [format "worst slack %.3f ns, paths to %.3f ns (%.0f%% of the period): %d paths to %d endpoints" \
  $worst $bound [expr {100 * $window}] [llength $rows] [dict size $endpoints]]
puts $report [format "limit %.3f ns for one run of consecutive buffers and inverters" $limit]
puts $report ""
puts $report [format "%8s  %5s  %7s  %-44s  %-44s  %s" chain cells slack startpoint endpoint repeaters]
set over 0
foreach row $rows {
  lassign $row delay count slack start end first last
  if {$delay > $limit} {
    incr over
  }
  set cells [expr {$count == 0 ? "" : "$first .. $last"}]
  puts $report [format "%8.3f  %5d  %7.3f  %-44s  %-44s  %s" $delay $count $slack $start $end $cells]
}
close $report

lassign [lindex $rows 0] delay count slack start end first last
set summary [format "longest %.3f ns (%d cells, %s .. %s) to %s, %d of %d paths over %.3f ns" \
  $delay $count $first $last $end $over [llength $rows] $limit]
if {$over > 0} {
  fail $summary
}
puts "REPEATER CHAINS PASS $summary"
