# ============================================================================
# cts_prepare.tcl  SRAM clock pins leave the tree builder
# ============================================================================

# The tree builder balances the SRAMs and clock gates as one macro tree,
# which gives the SRAMs no planned lead. Their clock pins are taken off the
# clock net here and hung on the register tree after it is built.
set block [ord::get_db_block]
set ::sram_clock_pins {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] ne "BLOCK"} {
    continue
  }
  set iterm [$inst findITerm A_CLK]
  lappend ::sram_clock_pins [list [$inst getName] [[$iterm getNet] getName]]
  $iterm disconnect
}
puts "SRAM clock pins taken off the tree: [llength $::sram_clock_pins]"
if {[llength $::sram_clock_pins] != 8} {
  error "expected 8 SRAM clock pins, found [llength $::sram_clock_pins]"
}

# Clock slew target
# Sign-off holds every clock pin to 150 ps, which the tree builder and its
# clock net repair meet only when the SDC asks for it.
set_max_transition 0.150 -clock_path [all_clocks]
