# Port buffers beside their pins (POST_GLOBAL_PLACE_TCL)
#
# The flow puts a buffer behind every signal port just before global
# placement, and the placer may slide it anywhere between the pin and the
# logic. In run route-3, 235 of 304 port connections lay more than 60 um
# from their pin, and the replay and event outputs' buffers 1,000 to
# 1,500 um, each driving that wire alone. Every port buffer is moved to the
# core edge beside its pin: the port then sees its own buffer, and the long
# wire lies inside, where repair buffers it. Detailed placement legalizes
# the moved buffers.
source $::env(FLOW_DIR)/setup.tcl

set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set core [$block getCoreArea]
set inset [expr {2 * $dbu}]
set row_height [expr {round(3.78 * $dbu)}]

set moved 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} continue
  set inst [[lindex $iterms 0] getInst]
  if {![string match {sg13g2_buf_*} [[$inst getMaster] getName]]} continue
  if {![string match {input*} [$inst getName]] && ![string match {output*} [$inst getName]]} continue

  set pins [$bterm getBPins]
  if {[llength $pins] == 0} continue
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set width [[$inst getMaster] getWidth]

  # onto the core edge nearest the pin, and onto a row
  set x [expr {min(max($x, [$core xMin] + $inset), [$core xMax] - $inset - $width)}]
  set y [expr {min(max($y, [$core yMin] + $inset), [$core yMax] - $inset - $row_height)}]
  set y [expr {[$core yMin] + (($y - [$core yMin]) / $row_height) * $row_height}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  incr moved
}
utl::info FLW 970 "$moved port buffers moved beside their pins"
