package require json

# cell and sram libraries of each corner, the srams as listed in design.json
set ::views_design [json::json2dict [read [open $::env(PROJECT_ROOT)/design.json]]]
set ::views_corner_libs {
  slow {sg13g2_stdcell_slow_1p08V_125C slow_1p08V_125C}
  typ {sg13g2_stdcell_typ_1p20V_25C typ_1p20V_25C}
  fast {sg13g2_stdcell_fast_1p32V_m40C fast_1p32V_m55C}
}

proc corner_libraries {corner} {
  lassign [dict get $::views_corner_libs $corner] cells sram_corner
  set files [list $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib/$cells.lib]
  foreach macro [dict get $::views_design macros] {
    lappend files $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/${macro}_$sram_corner.lib
  }
  return $files
}
