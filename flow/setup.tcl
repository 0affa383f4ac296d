# floorplan figures in microns
set ::keepout 40.0
set ::macro_gap 40.0
set ::ring_width 5.0
set ::ring_spacing 2.0
set ::ring_offset 4.5

# sram masters
set ::replay_master RM_IHPSG13_1P_512x32_c2_bm_bist
set ::fft_master RM_IHPSG13_2P_256x32_c2_bm_bist
set ::table_master RM_IHPSG13_1P_256x32_c2_bm_bist

proc dbu {} {
  return [[ord::get_db_tech] getDbUnitsPerMicron]
}

proc to_dbu {microns} {
  return [expr {round($microns * [dbu])}]
}

proc to_microns {units} {
  return [expr {double($units) / [dbu]}]
}

proc master_area {master} {
  return [expr {[to_microns [$master getWidth]] * [to_microns [$master getHeight]]}]
}

# Every flop is mapped to a Q-only reset flop, whose scan twin has the same
# drive strength.
proc scan_twin {master_name} {
  if {[regsub {^sg13g2_dfrbpq_} $master_name sg13g2_sdfrbpq_ twin]} {
    return $twin
  }
  return ""
}

proc is_scan_flop {master_name} {
  return [string match sg13g2_sdfrbpq_* $master_name]
}

# sram instances of one master inside one unit, in name order
proc srams {master unit} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![string match "${unit}.*" [$inst getName]]} continue
    lappend found [list [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -dictionary -index 0 $found] {
    lappend ordered [lindex $entry 1]
  }
  return $ordered
}

proc inst_box {inst} {
  set box [$inst getBBox]
  return [list [to_microns [$box xMin]] [to_microns [$box yMin]] \
    [to_microns [$box xMax]] [to_microns [$box yMax]]]
}

proc core_box {} {
  set core [[ord::get_db_block] getCoreArea]
  return [list [to_microns [$core xMin]] [to_microns [$core yMin]] \
    [to_microns [$core xMax]] [to_microns [$core yMax]]]
}
