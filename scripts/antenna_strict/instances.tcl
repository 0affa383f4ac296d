# name, master and box (um) of every instance of DB, one to a line, into OUT
read_db $::env(DB)
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set out [open $::env(OUT) w]
foreach inst [[ord::get_db_block] getInsts] {
  set box [$inst getBBox]
  puts $out [format "%s %s %.3f %.3f %.3f %.3f" [$inst getName] [[$inst getMaster] getName] \
    [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
    [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
}
close $out
