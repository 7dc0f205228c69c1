# ============================================================================
# window_clusters.tcl  Placement clusters for the search window
# ============================================================================

set block [ord::get_db_block]

set window_pattern {^u_matcher/u_window[./]}
set lane_pattern   {^u_matcher/g_lane\\\[[0-3]\\\]\.u_lane/}
set fanout_limit   32

proc find_root {parent_name key} {
  upvar 1 $parent_name parent
  while {$parent($key) ne $key} {
    set parent($key) $parent($parent($key))
    set key $parent($key)
  }
  return $key
}

# ----------------------------------------------------------------------------
# Window flops and their lane loads
# ----------------------------------------------------------------------------

# A region fence around the window and lanes makes global placement diverge
# (GPL-0302, GPL-0305), because the region counts every fixed area of the
# core as its own. The window flops are instead clustered with the lane cells
# they drive, and a cluster is placed as one object.
set wide_flops {}
array set parent {}
set members_order {}
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || ![regexp $window_pattern [$inst getName]]} {
    continue
  }
  set output [$inst findITerm Q]
  if {$output eq "NULL" || [$output getNet] eq "NULL"} {
    continue
  }
  set loads {}
  foreach iterm [[$output getNet] getITerms] {
    if {[$iterm isInputSignal] && [regexp $lane_pattern [[$iterm getInst] getName]]} {
      lappend loads [$iterm getInst]
    }
  }

  # The word index flops reach most lane cells and would merge every cluster
  # into one, so they only take the loads left over at the end.
  if {[llength $loads] > $fanout_limit} {
    lappend wide_flops [list $inst $loads]
    continue
  }

  set parent($inst) $inst
  lappend members_order $inst
  foreach load $loads {
    if {![info exists parent($load)]} {
      set parent($load) $load
      lappend members_order $load
    }
    set flop_root [find_root parent $inst]
    set load_root [find_root parent $load]
    if {$flop_root ne $load_root} {
      set parent($flop_root) $load_root
    }
  }
}
if {[array size parent] == 0} {
  utl::error FLW 921 "no window flop matching $window_pattern drives a lane cell"
}

# ----------------------------------------------------------------------------
# Clusters
# ----------------------------------------------------------------------------

# Flops that share a lane cell, one bit of every slot, form one cluster.
# The members are taken in database order, since the order of an array's
# names follows the object handles and changes from run to run, and with
# it the placement.
set clusters [dict create]
foreach key $members_order {
  dict lappend clusters [find_root parent $key] $key
}

set taken         [dict create]
set cluster_count 0
set cell_count    0
set largest       0
dict for {root cluster} $clusters {
  foreach inst $cluster {
    dict set taken [$inst getName] 1
  }
}

# A wide flop joins the cluster that holds most of its loads, or gathers the
# loads that no cluster holds.
set cluster_of [dict create]
dict for {root cluster} $clusters {
  foreach inst $cluster {
    dict set cluster_of [$inst getName] $root
  }
}
set wide_members [dict create]
foreach entry $wide_flops {
  lassign $entry flop loads
  set votes [dict create]
  set free {}
  foreach load $loads {
    if {[dict exists $cluster_of [$load getName]]} {
      dict incr votes [dict get $cluster_of [$load getName]]
    } elseif {![dict exists $taken [$load getName]]} {
      dict set taken [$load getName] 1
      lappend free $load
    }
  }
  set best ""
  set best_votes 0
  dict for {root count} $votes {
    if {$count > $best_votes} {
      set best $root
      set best_votes $count
    }
  }
  if {$best ne "" && [llength [dict get $clusters $best]] > 1} {
    dict lappend wide_members $best $flop
  } elseif {[llength $free]} {
    gpl::placement_cluster_cmd [concat [list $flop] $free]
    incr cluster_count
    incr cell_count [expr {[llength $free] + 1}]
  }
}

dict for {root cluster} $clusters {
  if {[dict exists $wide_members $root]} {
    set cluster [concat $cluster [dict get $wide_members $root]]
  }
  if {[llength $cluster] > 1} {
    gpl::placement_cluster_cmd $cluster
    incr cluster_count
    incr cell_count [llength $cluster]
    set largest [expr {max($largest, [llength $cluster])}]
  }
}

puts [format "Window clusters   %d" $cluster_count]
puts [format "Clustered cells   %d" $cell_count]
puts [format "Largest cluster   %d" $largest]
puts [format "Wide flops        %d" [llength $wide_flops]]

# ----------------------------------------------------------------------------
# Lane result and target head registers with their input cones
# ----------------------------------------------------------------------------

# The placer pulls the lane capture registers and the target head registers
# towards their loads, away from the read multiplexers and selects that
# drive them, which then run the long wire inside the cycle. Each register
# is clustered with the unclustered cells of its input cone, three levels
# deep (runs 27 and 28).
set result_pattern {^u_matcher/(g_lane\\\[[0-3]\\\]\.u_lane/result_(phase|shadow)_(low|high)|target_head)\\\[}
set result_clusters 0
set result_cells    0
foreach inst [$block getInsts] {
  if {![regexp {^sg13g2_s?df} [[$inst getMaster] getName]] || ![regexp $result_pattern [$inst getName]]} {
    continue
  }
  if {[dict exists $taken [$inst getName]]} {
    continue
  }
  set members [list $inst]
  set frontier [list $inst]
  for {set level 0} {$level < 3} {incr level} {
    set next {}
    foreach cell $frontier {
      foreach iterm [$cell getITerms] {
        if {![$iterm isInputSignal] || [$iterm getNet] eq "NULL"} {
          continue
        }
        if {$cell eq $inst && [[$iterm getMTerm] getName] ne "D"} {
          continue
        }
        foreach driver [[$iterm getNet] getITerms] {
          if {![$driver isOutputSignal]} {
            continue
          }
          set source [$driver getInst]
          set master [[$source getMaster] getName]
          if {[regexp {^sg13g2_(s?df|dl|lgcp|slgcp|tie|buf_16)} $master] || [dict exists $taken [$source getName]]} {
            continue
          }
          if {[llength [[$driver getNet] getITerms]] > 9} {
            continue
          }
          dict set taken [$source getName] 1
          lappend members $source
          lappend next $source
        }
      }
    }
    set frontier $next
  }
  dict set taken [$inst getName] 1
  if {[llength $members] > 1} {
    gpl::placement_cluster_cmd $members
    incr result_clusters
    incr result_cells [llength $members]
  }
}
if {$result_clusters == 0} {
  utl::error FLW 922 "no lane result or target head register found for clustering"
}
puts [format "Result clusters   %d" $result_clusters]
puts [format "Result cells      %d" $result_cells]
