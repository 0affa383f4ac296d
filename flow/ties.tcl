# Tie cells shared by nearby pins (after global placement)
#
# The floorplan step gives every tied pin a tie cell of its own (5,656 in
# release 1.1): the reset pins of flip-flops without a reset and the srams'
# bist, mask and delay pins. Here the pins of each tie kind are binned on a
# 40 um grid by their placed position, and up to eight pins of a bin, the
# fanout limit, share one tie, which moves to their centre. Ties that drive
# ports keep them. Grouping by name instead (run route-7) gave tie nets up
# to 1.6 mm long and one of 413 fF.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set bin [expr {40 * $dbu}]

foreach {cell port} {sg13g2_tiehi L_HI sg13g2_tielo L_LO} {
  set master [$db findMaster $cell]
  set bins [dict create]
  set before 0
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    incr before
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]] > 0} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      set box [$iterm getBBox]
      set x [expr {([$box xMin] + [$box xMax]) / 2}]
      set y [expr {([$box yMin] + [$box yMax]) / 2}]
      dict lappend bins "[expr {$x / $bin}] [expr {$y / $bin}]" [list $inst $iterm $x $y]
    }
  }

  set after $before
  dict for {key loads} $bins {
    for {set first 0} {$first < [llength $loads]} {incr first 8} {
      set group [lrange $loads $first [expr {$first + 7}]]
      lassign [lindex $group 0] keeper
      set net [[$keeper findITerm $port] getNet]
      set sum_x 0
      set sum_y 0
      foreach load $group {
        lassign $load tie iterm x y
        incr sum_x $x
        incr sum_y $y
        if {$tie eq $keeper} continue
        set old [$iterm getNet]
        $iterm disconnect
        $iterm connect $net
        if {[llength [$old getITerms]] == 1} {
          odb::dbInst_destroy $tie
          odb::dbNet_destroy $old
          incr after -1
        }
      }
      set count [llength $group]
      $keeper setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
    }
  }
  utl::info FLW 912 "$cell: $before tie cells merged into $after"
}
