# ============================================================================
# scan_stitch.tcl  Scan chains stitched by placed location
# ============================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# Chains 0 to 6 shift on clk and chain 7 on pclk.
set chain_plan {clk 7 pclk 1}
set bin_height [expr {30 * $dbu}]

# ----------------------------------------------------------------------------
# Scan flops by clock domain
# ----------------------------------------------------------------------------

set domain_of [dict create]
foreach {clock count} $chain_plan {
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    set inst [sta::sta_to_db_inst $cell]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst findITerm SCD] eq "NULL" || [$inst findITerm SCE] eq "NULL"} {
      utl::error FLW 922 "register [$inst getName] ([[$inst getMaster] getName]) has no scan input"
    }
    if {[dict exists $domain_of [$inst getName]]} {
      utl::error FLW 923 "register [$inst getName] is clocked by more than one clock"
    }
    dict set domain_of [$inst getName] $clock
  }
}

foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] ne "NULL" && ![dict exists $domain_of [$inst getName]]} {
    utl::error FLW 924 "scan flop [$inst getName] belongs to no chain clock"
  }
}

# ----------------------------------------------------------------------------
# Synchronizer first stages
# ----------------------------------------------------------------------------

# A chain must not end on a synchronizer's first stage, which the crossing
# check would see as a metastable value at a port. A first stage is a flop
# whose D comes from a flop of the other clock, or any stage1 register of the
# synchronizer wrappers.
set first_stage [dict create]
dict for {name clock} $domain_of {
  set inst [$block findInst $name]
  if {[string match *stage1* $name]} {
    dict set first_stage $name 1
    continue
  }
  set data_net [[$inst findITerm D] getNet]
  if {$data_net eq "NULL"} {
    continue
  }
  foreach iterm [$data_net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [[$iterm getInst] getName]
      if {[dict exists $domain_of $driver] && [dict get $domain_of $driver] ne $clock} {
        dict set first_stage $name 1
      }
    }
  }
}

# ----------------------------------------------------------------------------
# Order by location
# ----------------------------------------------------------------------------

# Serpentine over horizontal bins, west to east in even bins and back in odd
# ones, then cut into chains of equal length.
proc serpentine {insts bin_height} {
  set keyed {}
  foreach inst $insts {
    lassign [$inst getLocation] x y
    set bin [expr {$y / $bin_height}]
    set along [expr {$bin % 2 ? -$x : $x}]
    lappend keyed [list $bin $along [$inst getName] $inst]
  }
  set ordered {}
  foreach entry [lsort -integer -index 0 [lsort -integer -index 1 [lsort -index 2 $keyed]]] {
    lappend ordered [lindex $entry 3]
  }
  return $ordered
}

set chains {}
foreach {clock count} $chain_plan {
  set members {}
  dict for {name domain} $domain_of {
    if {$domain eq $clock} {
      lappend members [$block findInst $name]
    }
  }
  set ordered [serpentine $members $bin_height]
  set total [llength $ordered]
  for {set part 0} {$part < $count} {incr part} {
    set first [expr {$part * $total / $count}]
    set last  [expr {($part + 1) * $total / $count - 1}]
    lappend chains $clock [lrange $ordered $first $last]
  }
}

# ----------------------------------------------------------------------------
# Port buffers
# ----------------------------------------------------------------------------

# Port buffering ran before the chains existed and skips inputs under case
# analysis, so the scan and test ports get their buffers here.
set buffer_master [[ord::get_db] findMaster sg13g2_buf_2]

proc buffer_port {port buffer_master} {
  set block [ord::get_db_block]
  set label [string map {[ _ ] {}} [$port getName]]
  set outer [$port getNet]
  set inner [odb::dbNet_create $block ${label}_buffered]
  set buffer [odb::dbInst_create $block $buffer_master ${label}_port_buffer]
  if {[$port getIoType] eq "INPUT"} {
    foreach iterm [$outer getITerms] {
      $iterm connect $inner
    }
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  } else {
    $port disconnect
    $port connect $inner
    [$buffer findITerm A] connect $outer
    [$buffer findITerm X] connect $inner
  }
  set box [[lindex [$port getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$core xMax], [$box xMin]))}]
  set y [expr {max([$core yMin], min([$core yMax], [$box yMin]))}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}

# ----------------------------------------------------------------------------
# Stitch
# ----------------------------------------------------------------------------

set enable_net [[$block findBTerm scan_en] getNet]

set chain 0
foreach {clock members} $chains {
  # Chain end off a first stage
  set index [expr {[llength $members] - 1}]
  while {$index >= 0 && [dict exists $first_stage [[lindex $members $index] getName]]} {
    incr index -1
  }
  if {$index < 0} {
    utl::error FLW 925 "chain $chain holds only synchronizer first stages"
  }
  set tail [lindex $members $index]
  set members [concat [lreplace $members $index $index] [list $tail]]

  set previous [[$block findBTerm "scan_in\[$chain\]"] getNet]
  foreach inst $members {
    [$inst findITerm SCE] connect $enable_net
    [$inst findITerm SCD] connect $previous
    set output [$inst findITerm Q]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "scan_chain${chain}_[llength [$block getNets]]"]
      $output connect $previous
    }
  }

  # The RTL ties scan_out low; the tie goes and the chain's last Q takes over.
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  foreach iterm [$tied getITerms] {
    if {[[[$iterm getInst] getMaster] getName] ne "sg13g2_tielo"} {
      utl::error FLW 926 "scan_out\[$chain\] is driven by [[$iterm getInst] getName], not by a tie"
    }
  }
  $port disconnect
  foreach iterm [$tied getITerms] {
    odb::dbInst_destroy [$iterm getInst]
  }
  odb::dbNet_destroy $tied
  $port connect $previous

  puts [format "Scan chain %d %-4s %5d flops, %s to %s" $chain $clock [llength $members] \
          [[lindex $members 0] getName] [$tail getName]]
  incr chain
}

set scan_ports {scan_en test_mode}
for {set index 0} {$index < $chain} {incr index} {
  lappend scan_ports "scan_in\[$index\]" "scan_out\[$index\]"
}
foreach name $scan_ports {
  buffer_port [$block findBTerm $name] $buffer_master
}
