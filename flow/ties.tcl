# Tie cells are shared by up to eight pins, the fanout limit, where the
# stock repair gives every tied pin a cell of its own: about 4,000 reset
# pins of flip-flops without a reset and the srams' bist, mask and delay
# pins (5,665 tie cells in release 1.1). Pins are grouped in name order, so
# that a group holds bits of one register or one macro and its tie is
# placed among them.
set block [ord::get_db_block]
set db [ord::get_db]

foreach {cell port} [list {*}$::env(TIEHI_CELL_AND_PORT) {*}$::env(TIELO_CELL_AND_PORT)] {
  set master [$db findMaster $cell]
  set loads {}
  set ties {}
  foreach inst [$block getInsts] {
    if {[$inst getMaster] ne $master} continue
    lappend ties $inst
    set net [[$inst findITerm $port] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {[$iterm getInst] eq $inst} continue
      lappend loads [list "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]" $iterm]
    }
  }

  # a tie that drives ports keeps them, since a port cannot be moved to
  # another net here (ORD-2008)
  foreach load $loads {
    [lindex $load 1] disconnect
  }
  set kept 0
  foreach inst $ties {
    set net [[$inst findITerm $port] getNet]
    if {$net ne "NULL" && [llength [$net getBTerms]] > 0} {
      incr kept
      continue
    }
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  set loads [lsort -dictionary -index 0 $loads]
  set count 0
  for {set first 0} {$first < [llength $loads]} {incr first 8} {
    set tie [odb::dbInst_create $block $master "${cell}_$count"]
    set net [odb::dbNet_create $block "${cell}_net_$count"]
    [$tie findITerm $port] connect $net
    foreach load [lrange $loads $first [expr {$first + 7}]] {
      [lindex $load 1] connect $net
    }
    incr count
  }
  utl::info FLW 912 "[llength $loads] pins tied by $count $cell cells, [llength $ties] before, $kept kept for ports"
}
