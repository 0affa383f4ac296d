# one pin or one sram of a database changed, in a scratch copy
read_db $::env(SOURCE_DB)
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

switch $::env(MOVE) {
  pin-position {
    set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set step [expr {round(0.84 * $dbu)}]
    set corners [list [$box xMin] [expr {[$box yMin] + $step}] [$box xMax] [expr {[$box yMax] + $step}]]
    set layer [$box getTechLayer]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin $layer {*}$corners
  }
  pin-layer {
    set bpin [lindex [[$block findBTerm rst_n] getBPins] 0]
    set box [lindex [$bpin getBoxes] 0]
    set corners [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBox_destroy $box
    odb::dbBox_create $bpin [[ord::get_db_tech] findLayer Metal2] {*}$corners
  }
  sram {
    set inst [$block findInst u_fft.u_store2.u_macro]
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + round(0.48 * $dbu)}] $y
  }
  default {
    puts "move.tcl: unknown case $::env(MOVE)"
    exit 1
  }
}
write_db $::env(OUT_DB)
