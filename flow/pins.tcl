source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/tables.tcl

# Every signal pin goes to its place in the committed table, on its layer
# and with its size, and is fixed there, so that the pin placer that runs
# after this script keeps it.
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set table {}
foreach row [read_table $::env(PIN_TABLE)] {
  dict set table [dict get $row pin] $row
}

# design and table name the same pins
set missing {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {![dict exists $table [$bterm getName]]} {
    lappend missing [$bterm getName]
  }
}
set unknown {}
foreach name [dict keys $table] {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL" || [$bterm getSigType] in {POWER GROUND}} {
    lappend unknown $name
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 905 "[llength $missing] pins of the design are not in $::env(PIN_TABLE): [lrange $missing 0 9]"
}
if {[llength $unknown] > 0} {
  utl::error FLW 906 "[llength $unknown] rows of $::env(PIN_TABLE) name no signal pin: [lrange $unknown 0 9]"
}

dict for {name row} $table {
  set bterm [$block findBTerm $name]
  set layer [$tech findLayer [dict get $row layer]]
  if {$layer eq "NULL"} {
    utl::error FLW 907 "$name: no layer [dict get $row layer]"
  }
  foreach bpin [$bterm getBPins] {
    odb::dbBPin_destroy $bpin
  }
  set x [to_dbu [dict get $row x]]
  set y [to_dbu [dict get $row y]]
  set bpin [odb::dbBPin_create $bterm]
  odb::dbBox_create $bpin $layer $x $y [expr {$x + [to_dbu [dict get $row width]]}] \
    [expr {$y + [to_dbu [dict get $row height]]}]
  $bpin setPlacementStatus FIRM
}
utl::info FLW 908 "[dict size $table] pins placed from $::env(PIN_TABLE)"
