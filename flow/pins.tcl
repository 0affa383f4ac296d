source $::env(FLOW_DIR)/setup.tcl

proc port_names {args} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    foreach pattern $args {
      if {[string match $pattern [$bterm getName]]} {
        lappend names [$bterm getName]
        break
      }
    }
  }
  return $names
}

lassign [core_box] core_left core_bottom core_right core_top
set replay [srams $::replay_master u_replay]
set fft [srams $::fft_master u_fft]
set history [srams $::table_master u_peak]

# rf side: samples in, gain code out, with the core clock and reset
set_io_pin_constraint -region left:* -pin_names [port_names adc_* agc_* clk rst_n]

# replay port at the east mouth of the replay channel
set replay_channel_bottom [lindex [inst_box [lindex $replay 3]] 3]
set replay_channel_top [lindex [inst_box [lindex $replay 1]] 1]
set_io_pin_constraint -pin_names [port_names rpl_*] \
  -region [format "right:%.2f-%.2f" $replay_channel_bottom $replay_channel_top]

# event records at the east mouth of the middle band
set band_bottom [expr {[lindex [inst_box [lindex $fft 3]] 3] + $::keepout}]
set band_top [expr {[lindex [inst_box [lindex $replay 3]] 1] - $::keepout}]
set_io_pin_constraint -pin_names [port_names evt_*] \
  -region [format "right:%.2f-%.2f" $band_bottom $band_top]

# host in the north-west, west of the bin history
set host_east [lindex [inst_box [lindex $history 0]] 0]
set_io_pin_constraint -pin_names [port_names apb_*] \
  -region [format "top:%.2f-%.2f" $core_left $host_east]

# test pins along the north edge, placed beside their chain ends
set_io_pin_constraint -region top:* -pin_names [port_names scan_* test_mode]
