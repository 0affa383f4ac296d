# corner libraries, database and constraints
foreach library $::env(LIBERTY) {
  read_liberty $library
}
read_db $::env(MARGIN_DB)

set ::MODE $::env(MODE)
set ::CORE_PERIOD $::env(CORE_PERIOD)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set session $::env(SESSION_DIR)
write_sdc -digits 6 $session/constraints.sdc
report_parasitic_annotation -report_unannotated > $session/annotation.txt

# slew of every pin and load of every driver
proc load_of {pin scene} {
  set net [$pin net]
  if {$net eq "NULL" && [$pin is_top_level_port]} {
    set net [[$pin term] net]
  }
  if {$net eq "NULL"} {
    return none
  }
  return [sta::capacitance_sta_ui [$net capacitance $scene max]]
}
set scene [sta::cmd_scene]
set dump [open $session/pins.tsv w]
set count 0
foreach pin [get_pins -hierarchical *] {
  set port [$pin liberty_port]
  if {$port eq "NULL"} {
    set cell [get_property [$pin instance] ref_name]
    set port_name [get_property $pin lib_pin_name]
  } else {
    set cell [get_name [$port cell]]
    set port_name [$port name]
  }
  set load -
  if {[$pin is_driver]} {
    set load [load_of $pin $scene]
  }
  puts $dump [join [list pin [get_full_name $pin] $cell $port_name [sta::pin_direction $pin] \
    [get_property $pin slew_max] $load] \t]
  incr count
}
foreach port [get_ports *] {
  set pin [sta::get_port_pin $port]
  if {[sta::pin_direction $pin] in {power ground}} {
    continue
  }
  set load -
  if {[$pin is_driver]} {
    set load [load_of $pin $scene]
  }
  puts $dump [join [list port [get_full_name $pin] - [get_full_name $port] [sta::pin_direction $pin] \
    [get_property $pin slew_max] $load] \t]
  incr count
}
close $dump

# the checks as sta makes them, every pin listed
set everything [expr {$count + 1}]
report_check_types -max_slew -verbose -max_count $everything -digits 6 > $session/sta_slew.txt
report_check_types -max_capacitance -verbose -max_count $everything -digits 6 > $session/sta_capacitance.txt
set figures [open $session/sta_figures.txt w]
puts $figures "slew_slack_limit [sta::max_slew_check_slack_limit]"
puts $figures "capacitance_slack_limit [sta::max_capacitance_check_slack_limit]"
puts $figures "pins $count"
close $figures
puts "electrical margin session done: $count pins"
