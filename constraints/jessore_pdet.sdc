# mode and core period
# MODE is func or shift when set by signoff. Left unset, the flow times one
# merged set with scan_en and test_mode free, so that shift paths also get
# hold repair. CORE_PERIOD lets the flow close at the revision B period.
if {[info exists ::MODE]} {
  set mode $::MODE
} elseif {[info exists ::env(MODE)]} {
  set mode $::env(MODE)
} else {
  set mode flow
}
if {[info exists ::CORE_PERIOD]} {
  set core_period $::CORE_PERIOD
} elseif {[info exists ::env(CORE_PERIOD)]} {
  set core_period $::env(CORE_PERIOD)
} else {
  set core_period 8.68
}
set apb_period 25.0
if {$mode eq "shift"} {
  set core_period 20.0
  set apb_period 20.0
}

# clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name apb_pclk -period $apb_period [get_ports apb_pclk]
set_clock_uncertainty -setup 0.25 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay

# mode selection
if {$mode eq "func"} {
  # scan is idle in functional operation, so scan enable is held low
  set_case_analysis 0 [get_ports scan_en]
  # functional resets are released through their synchronizers
  set_case_analysis 0 [get_ports test_mode]
} elseif {$mode eq "shift"} {
  # every flop shifts, so scan enable is high, which also opens every clock gate
  set_case_analysis 1 [get_ports scan_en]
  # scan takes both resets straight from their pins, bypassing the synchronizers
  set_case_analysis 1 [get_ports test_mode]
}

# electrical limits
set_max_fanout 8 [current_design]
set_max_transition 1.0 [current_design]

# drivers and loads of the neighbours
set clock_ports [get_ports {clk apb_pclk}]
set data_inputs [get_ports {adc_* evt_ready rpl_req_valid rpl_req_start* rpl_req_count* rpl_ready
  apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* rst_n apb_presetn scan_en test_mode scan_in*}]
set_driving_cell -lib_cell sg13g2_buf_8 -pin X $clock_ports
set_driving_cell -lib_cell sg13g2_buf_4 -pin X $data_inputs
set_load 0.010 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk]
set host [at_mean_arrival apb_pclk]

# rf neighbour
# adc_strobe also enables the clock gate of the adc sample registers, whose
# gating check is timed against the same input delay
set_input_delay {*}$core -max [expr {0.40 * $core_period}] [get_ports adc_*]
set_input_delay {*}$core -min 0.0 [get_ports adc_*]
set_output_delay {*}$core -max [expr {0.45 * $core_period}] [get_ports agc_*]
set_output_delay {*}$core -min 0.0 [get_ports agc_*]

# demodulator: event records and sample replay
set demod_inputs [get_ports {evt_ready rpl_req_valid rpl_req_start* rpl_req_count* rpl_ready}]
set demod_outputs [get_ports {evt_valid evt_data* rpl_req_ready rpl_valid rpl_data* rpl_last rpl_err}]
set_input_delay {*}$core -max [expr {0.50 * $core_period}] $demod_inputs
set_input_delay {*}$core -min 0.0 $demod_inputs
set_output_delay {*}$core -max [expr {0.50 * $core_period}] $demod_outputs
set_output_delay {*}$core -min 0.0 $demod_outputs

# host: apb3 on its own clock
set host_inputs [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_presetn}]
set host_outputs [get_ports {apb_prdata* apb_pready apb_pslverr}]
set_input_delay {*}$host -max [expr {0.40 * $apb_period}] $host_inputs
set_input_delay {*}$host -min 0.0 $host_inputs
set_output_delay {*}$host -max [expr {0.40 * $apb_period}] $host_outputs
set_output_delay {*}$host -min 0.0 $host_outputs

# core reset
# Its bound below ignores the clock latency at the capturing registers, so
# the delay is set against the ideal clock edge and leaves out the launching
# latency as well. Set against the mean arrival, the reset paths would lose
# the whole insertion delay of the tree.
set_input_delay -clock clk -max [expr {0.40 * $core_period}] [get_ports rst_n]
set_input_delay -clock clk -min 0.0 [get_ports rst_n]

# test controls and scan chains
# The tester gets 40% of the shift period on each side of a chain, which
# leaves 12 ns at 50 MHz for the route between a north pin and the chain end.
# Chains 0 to 7 shift on clk and chain 8 on apb_pclk.
set core_scan_in [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set core_scan_out [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set test_controls [get_ports {scan_en test_mode}]
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $test_controls
set_input_delay {*}$core -min 0.0 $test_controls
set_input_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_in
set_input_delay {*}$core -min 0.0 $core_scan_in
set_output_delay {*}$core -max [expr {0.40 * $core_period}] $core_scan_out
set_output_delay {*}$core -min 0.0 $core_scan_out
# In the merged flow mode scan_en and test_mode are free. The test
# controller launches each change from its test clock and lets a whole 20 ns
# test period pass before the next clk or apb_pclk edge, so their paths get
# two core periods for setup and hold from the launching edge. Their paths
# to the chain outputs and into the apb half, which both sign-off modes hold
# constant, are not timed.
if {$mode eq "flow"} {
  set_multicycle_path 2 -setup -from $test_controls
  set_multicycle_path 1 -hold -from $test_controls
  set_false_path -from $test_controls -to [get_ports scan_out*]
  set_false_path -from $test_controls -to [get_clocks apb_pclk]
}
set_input_delay {*}$host -max [expr {0.40 * $apb_period}] [get_ports {scan_in[8]}]
set_input_delay {*}$host -min 0.0 [get_ports {scan_in[8]}]
set_output_delay {*}$host -max [expr {0.40 * $apb_period}] [get_ports {scan_out[8]}]
set_output_delay {*}$host -min 0.0 [get_ports {scan_out[8]}]

# asynchronous crossings
# The apb crossing is a four-phase request and acknowledge through two-flop
# synchronizers, with the request data held until the acknowledge returns.
# Bounding each direction to one core period lets the data settle before the
# synchronized request or acknowledge is used.
set crossing_bound $core_period
# request, address and write data into the core
set_max_delay -ignore_clock_latency -from [get_clocks apb_pclk] -to [get_clocks clk] $crossing_bound
# acknowledge, read data and error back to the host side
set_max_delay -ignore_clock_latency -from [get_clocks clk] -to [get_clocks apb_pclk] $crossing_bound
# the clocks are asynchronous, so hold between them has no meaning
set_false_path -hold -from [get_clocks apb_pclk] -to [get_clocks clk]
# likewise from the core back to the host side
set_false_path -hold -from [get_clocks clk] -to [get_clocks apb_pclk]

# asynchronous resets
# Both resets are asserted asynchronously and released through two-flop
# synchronizers, so each pin is bound to one period of its own clock.
set_max_delay -ignore_clock_latency -from [get_ports rst_n] $core_period
# apb reset, bound to the apb period for the same reason
set_max_delay -ignore_clock_latency -from [get_ports apb_presetn] $apb_period
# release is synchronized, so there is no hold relation at the reset pins
set_false_path -hold -from [get_ports {rst_n apb_presetn}]
