source $::env(FLOW_DIR)/setup.tcl

# Flops become scan flops before the power grid is built, because
# OpenROAD's own scan_replace crashes on IHP once it is. Each keeps its name
# and connections, so equivalence still matches registers by name. SCD loops
# back to Q until the chains are stitched after global placement.
set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set twin [scan_twin [[$inst getMaster] getName]]
  if {$twin eq ""} continue
  set name [$inst getName]
  set links {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      dict set links [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  if {![dict exists $links Q]} {
    dict set links Q [odb::dbNet_create $block "${name}_q"]
  }
  odb::dbInst_destroy $inst
  set flop [odb::dbInst_create $block [$db findMaster $twin] $name]
  dict for {pin net} $links {
    [$flop findITerm $pin] connect $net
  }
  [$flop findITerm SCE] connect $scan_enable
  [$flop findITerm SCD] connect [dict get $links Q]
  incr swapped
}
utl::info FLW 910 "swapped $swapped flip-flops for scan flip-flops"

