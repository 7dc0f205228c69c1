# ============================================================================
# window_distance.tcl  Window flop to lane distance check
# ============================================================================

set database     [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/place.odb"}]
set window_flops [expr {[info exists ::env(WINDOW_FLOPS)] ? $::env(WINDOW_FLOPS) : {u_matcher[./]u_window[./]}}]
set lane_cells   [expr {[info exists ::env(LANE_CELLS)] ? $::env(LANE_CELLS) : {u_matcher[./]g_lane.*[./]u_lane[./]}}]
set limit_um     250.0

proc fail {message} {
  puts "WINDOW DISTANCE FAIL: $message"
  exit 1
}

# Loads of a net, seen through buffers and inverters added by repair
proc lane_loads {net pattern} {
  set found {}
  set pending [list $net]
  set seen [dict create]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp $pattern [$inst getName]]} {
        lappend found $inst
      } elseif {[regexp {^sg13g2_(buf|inv)_} [[$inst getMaster] getName]]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend pending [$output getNet]
          }
        }
      }
    }
  }
  return $found
}

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0}] [expr {([$box yMin] + [$box yMax]) / 2.0}]]
}

if {![file readable $database]} {
  fail "cannot read $database"
}
if {[catch {read_db $database} message]} {
  fail "cannot load $database: $message"
}

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]

# ----------------------------------------------------------------------------
# Measure
# ----------------------------------------------------------------------------

# Manhattan distance between cell centres, the length a wire must cover.
set flop_count 0
set pair_count 0
set worst      0.0
set worst_pair {}
set unplaced   0
set over_flops [dict create]

foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || ![regexp $window_flops [$inst getName]]} {
    continue
  }
  incr flop_count
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  lassign [centre $inst] flop_x flop_y
  foreach load [lane_loads [$output getNet] $lane_cells] {
    lassign [centre $load] load_x load_y
    set distance [expr {(abs($flop_x - $load_x) + abs($flop_y - $load_y)) / $dbu}]
    incr pair_count
    if {$distance > $limit_um} {
      dict set over_flops [$inst getName] 1
    }
    if {$distance > $worst} {
      set worst $distance
      set worst_pair [list [$inst getName] [$load getName]]
    }
  }
}

# ----------------------------------------------------------------------------
# Verdict
# ----------------------------------------------------------------------------

puts [format "Window flops      %d" $flop_count]
puts [format "Flop-lane pairs   %d" $pair_count]
puts [format "Largest distance  %.1f um (limit %.1f um)" $worst $limit_um]
puts [format "Flops over limit  %d" [dict size $over_flops]]
if {[llength $worst_pair]} {
  puts "Worst pair        [lindex $worst_pair 0] to [lindex $worst_pair 1]"
}

if {$flop_count == 0} {
  fail "no window flops match $window_flops"
}
if {$unplaced > 0} {
  fail "$unplaced window flops are not placed"
}
if {$pair_count == 0} {
  fail "no lane cell matching $lane_cells is driven by a window flop"
}
if {$worst > $limit_um} {
  fail [format "%.1f um exceeds %.1f um" $worst $limit_um]
}
puts "WINDOW DISTANCE PASS"
exit 0
