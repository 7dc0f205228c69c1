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

# ----------------------------------------------------------------------------
# One clock tree per band
# ----------------------------------------------------------------------------

# Below Metal5 nothing crosses an SRAM, and Metal5 runs east-west only, so a
# clock net whose loads lie on both sides of an SRAM tier is routed round it
# through the spine. A single tree over the whole core has such nets at its
# upper levels (35 of 1,839 clock nets in run 24), which puts the registers'
# routed arrivals 0.9 ns apart. Each band therefore gets a tree of its own,
# rooted at a tap buffer in the spine; the trunk to the taps runs in the
# spine, and the tree builder balances the bands' latencies as it balances
# those behind clock gates.
set dbu        [$block getDbUnitsPerMicron]
set core       [$block getCoreArea]
set spine_x    [expr {([$core xMin] + [$core xMax]) / 2}]
# Band edges at the middle of the SRAM tiers between the channels
set ::band_edges [list [expr {400 * $dbu}] [expr {1020 * $dbu}]]
set tap_master [[ord::get_db] findMaster sg13g2_buf_16]
set clk_net    [$block findNet clk]
if {$clk_net eq "NULL" || $tap_master eq "NULL"} {
  error "band taps: no net clk or no sg13g2_buf_16"
}
array set band_loads {S {} M {} N {}}
foreach iterm [$clk_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  lassign [$iterm getAvgXY] found x y
  if {$y < [lindex $::band_edges 0]} {
    lappend band_loads(S) $iterm
  } elseif {$y < [lindex $::band_edges 1]} {
    lappend band_loads(M) $iterm
  } else {
    lappend band_loads(N) $iterm
  }
}
foreach band {S M N} {
  set loads $band_loads($band)
  if {[llength $loads] == 0} {
    error "band taps: band $band has no clock loads"
  }
  set ysum 0
  foreach iterm $loads {
    lassign [$iterm getAvgXY] found x y
    incr ysum $y
  }
  set tap_y [expr {$ysum / [llength $loads]}]
  set tap [odb::dbInst_create $block $tap_master clktap_$band]
  $tap setLocation [expr {$spine_x - $spine_x % (480 * $dbu / 1000)}] \
    [expr {$tap_y - $tap_y % (3780 * $dbu / 1000)}]
  $tap setPlacementStatus PLACED
  set net [odb::dbNet_create $block clk_band_$band]
  $net setSigType CLOCK
  foreach iterm $loads {
    $iterm disconnect
    $iterm connect $net
  }
  [$tap findITerm A] connect $clk_net
  [$tap findITerm X] connect $net
  puts [format "Band %s: %d clock loads on tap %s at %.1f %.1f um" $band [llength $loads] \
          [$tap getName] [expr {$spine_x / double($dbu)}] [expr {$tap_y / double($dbu)}]]
}
