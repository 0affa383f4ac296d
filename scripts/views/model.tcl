source $::env(PROJECT_ROOT)/scripts/views/corners.tcl

# One corner per session. With several corners loaded, write_timing_model
# gives the fast model the slow corner's delays, which hides hold misses.
set corner $::env(VIEWS_CORNER)
foreach file [corner_libraries $corner] {
  read_liberty $file
}
read_db $::env(VIEWS_DB)
read_spef $::env(VIEWS_SPEF)
set design [[ord::get_db_block] getName]

# The model leaves the clock ports undriven. With the sg13g2_buf_8 of the
# constraints on them, write_timing_model adds that buffer's delay (0.15 ns
# at the slow corner) to every arc, and the chip's clock tree replaces it.
rename set_driving_cell sdc_set_driving_cell
proc set_driving_cell {args} {
  set ports {}
  foreach port [lindex $args end] {
    if {[get_full_name $port] ni {clk apb_pclk}} {
      lappend ports $port
    }
  }
  if {[llength $ports]} {
    sdc_set_driving_cell {*}[lrange $args 0 end-1] $ports
  }
}

# functional constraints at the revision's period
set ::MODE func
set ::CORE_PERIOD $::env(VIEWS_PERIOD)
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc
set_propagated_clock [all_clocks]
puts "$corner corner, clk [get_property [get_clocks clk] period] ns"
puts "setup [format %.3f [sta::worst_slack -max]] ns, hold [format %.3f [sta::worst_slack -min]] ns"

set model $::env(VIEWS_MODEL)
write_timing_model -library_name ${design}_$corner -cell_name $design $model

# supply pins
# write_timing_model gives the VDD and VSS ports of the database as plain
# inputs. They are turned into pg_pins, as in the kit's sram libraries, to
# avoid two open inputs on every instance of the model in a netlist without
# supplies.
set text [read [open $model]]
if {![regexp {\n  nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "$model has no nom_voltage"
}
set voltage_maps {}
foreach {net type level} [list VDD primary_power $voltage VSS primary_ground 0.0] {
  set pin "\n    pin\\(\"$net\"\\) \\{\n\[^\}\]*\\}"
  set pg_pin "\n    pg_pin($net) {\n      pg_type : $type;\n      voltage_name : $net;\n    }"
  if {[regsub $pin $text $pg_pin text] != 1} {
    error "$model has no pin $net"
  }
  append voltage_maps "\n  voltage_map ($net, $level);"
}
regsub {\n  nom_voltage[^\n]*} $text "&$voltage_maps" text
set file [open $model w]
puts -nonewline $file $text
close $file
