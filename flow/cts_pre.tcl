# The tree builder would balance the sram clock pins with the registers of
# their unit. They are taken off their gated nets here and hung on a branch
# of their own once the tree is built (flow/cts_post.tcl).
set ::sram_clock_pins {}
foreach inst [[ord::get_db_block] getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach pin {A_CLK B_CLK} {
    set iterm [$inst findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    lappend ::sram_clock_pins [list [$inst getName] $pin [[$iterm getNet] getName]]
    $iterm disconnect
  }
}
utl::info FLW 950 "took [llength $::sram_clock_pins] sram clock pins off the tree"

# The tree builder splits clk into a tree for the clock gates and one for
# the registers, and names the second net clk_regs. The register file's
# gated clock has that name already, which crashes it (signal 11 in
# forkRegisterClockNetwork), so the gated net is renamed first.
set taken [[ord::get_db_block] findNet clk_regs]
if {$taken ne "NULL"} {
  $taken rename clk_regs_gated
}
