# ============================================================================
# cts_sram_clock.tcl  SRAM clock pins on the register tree
# ============================================================================

# Each SRAM clock pin is hung on the register tree node nearest to it whose
# arrival leads the mean register arrival by the planned lead. A node keeps
# within the fanout limit of 8.

set block     [ord::get_db_block]
set dbu       [$block getDbUnitsPerMicron]
set sram_lead 0.8

proc net_loads {net} {
  set loads {}
  if {$net eq "NULL"} {
    return $loads
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Register tree nodes
# ----------------------------------------------------------------------------

# The walk starts at the clock port, through the trunk, the band taps and
# each band's register tree.
set regs_net [$block findNet clk]
if {$regs_net eq "NULL"} {
  error "no clock net clk"
}
set nodes {}
set pending [list $regs_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      lappend nodes [list $inst [get_property [get_pins [$inst getName]/X] arrival_max_rise]]
      lappend pending [[$inst findITerm X] getNet]
    }
  }
}

set arrivals {}
foreach pin [all_registers -clock_pins -clock clk] {
  lappend arrivals [get_property $pin arrival_max_rise]
}
set mean   [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
set target [expr {$mean - $sram_lead}]
puts [format "Register tree nodes %d, mean register arrival %.3f ns, SRAM target %.3f ns" \
        [llength $nodes] $mean $target]

# ----------------------------------------------------------------------------
# SRAM clock pins
# ----------------------------------------------------------------------------

# The cost adds 0.5 ns for each mm of distance to the arrival error.
# Only nodes in the SRAM pin's own band qualify (band edges as in
# cts_prepare.tcl), so that no clock net crosses an SRAM tier.
proc clock_band {y} {
  set i 0
  foreach edge $::band_edges {
    if {$y < $edge} {
      return $i
    }
    incr i
  }
  return $i
}
foreach entry $::sram_clock_pins {
  set sram [$block findInst [lindex $entry 0]]
  lassign [[$sram findITerm A_CLK] getAvgXY] found sram_x sram_y
  set best ""
  set best_cost 1e9
  foreach node $nodes {
    lassign $node inst arrival
    if {[llength [net_loads [[$inst findITerm X] getNet]]] >= 8} {
      continue
    }
    lassign [$inst getLocation] x y
    if {[clock_band $y] != [clock_band $sram_y]} {
      continue
    }
    set cost [expr {abs($arrival + 0.03 - $target) + 0.0005 * (abs($x - $sram_x) + abs($y - $sram_y)) / $dbu}]
    if {$cost < $best_cost} {
      set best $inst
      set best_cost $cost
    }
  }
  if {$best eq ""} {
    error "no register tree node for [$sram getName]"
  }
  [$sram findITerm A_CLK] connect [[$best findITerm X] getNet]
  puts [format "  %-28s on %s" [$sram getName] [$best getName]]
}

estimate_parasitics -placement
