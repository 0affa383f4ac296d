source $::env(PROJECT_ROOT)/scripts/views/corners.tcl

# all three corners, so that each port budget refers to the register
# nearest the mean clock arrival at every corner
set corners {slow typ fast}
define_corners {*}$corners
foreach corner $corners {
  foreach file [corner_libraries $corner] {
    read_liberty -corner $corner $file
  }
}
read_db $::env(VIEWS_DB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_[string toupper $corner])
}
set design [[ord::get_db_block] getName]

set mode $::env(VIEWS_MODE)
set ::MODE $mode
set settings "MODE=$mode"
# shift runs both clocks at 20 ns whatever the period
if {$mode eq "func"} {
  set ::CORE_PERIOD $::env(VIEWS_PERIOD)
  append settings " and CORE_PERIOD=$::CORE_PERIOD"
}
set ::clock_tree_built 1
source $::env(PROJECT_ROOT)/constraints/jessore_pdet.sdc
set_propagated_clock [all_clocks]

set written $::env(VIEWS_SDC).body
write_sdc -no_timestamp $written
set body [read [open $written]]
file delete $written
if {[regexp -line {^\s*source\M.*$} $body line]} {
  error "write_sdc kept a source command: $line"
}

set database [string map [list $::env(PROJECT_ROOT)/ {}] $::env(VIEWS_DB)]
set clk_period [format %g [get_property [get_clocks clk] period]]
set apb_period [format %g [get_property [get_clocks apb_pclk] period]]
set sdc_file [open $::env(VIEWS_SDC) w]
puts $sdc_file "# $design, revision [string toupper $::env(VIEWS_REVISION)], mode $mode (clk $clk_period ns, apb_pclk $apb_period ns)
# Written by OpenSTA write_sdc in OpenROAD [ord::openroad_version] from constraints/jessore_pdet.sdc
# with $settings, read on the routed database
# $database
# with propagated clocks and the extracted parasitics of the slow, typ and
# fast corners. Each port delay refers to the register clock pin nearest the
# mean arrival of its clock at all three corners, so the file stands alone
# and sources no sign-off helper.
"
puts -nonewline $sdc_file $body
close $sdc_file
puts "$mode: clk $clk_period ns, apb_pclk $apb_period ns, [regexp -all -line {^set_(input|output)_delay} $body] port delays"
