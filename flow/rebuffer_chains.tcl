# ============================================================================
# rebuffer_chains.tcl  Removal of rebuffer chains after timing repair
# ============================================================================

# repair_timing can string dozens of single-fanout rebuffer cells along a
# path and then fail on it (run 18: 28 sg13g2_buf_1 in series after the
# clock tree stage's repair, -3.06 ns once legalized). Such chains are
# removed and the repair runs once more by sizing alone. remove_buffers with
# no names strips every buffer, so it is called only with a list.
proc ::remove_rebuffer_chains {} {
  set in_chain [dict create]
  set rebuffers [get_cells *rebuffer*]
  foreach cell $rebuffers {
    set inst [sta::sta_to_db_inst $cell]
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [llength [$net getBTerms]]} {
      continue
    }
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [$iterm getInst]
      }
    }
    if {[llength $loads] == 1 && [string match *rebuffer* [[lindex $loads 0] getName]]} {
      dict set in_chain [$inst getName] 1
      dict set in_chain [[lindex $loads 0] getName] 1
    }
  }

  # remove_buffers takes timing objects, since the database names carry escapes
  set chained {}
  foreach cell $rebuffers {
    if {[dict exists $in_chain [[sta::sta_to_db_inst $cell] getName]]} {
      lappend chained $cell
    }
  }
  puts "Rebuffer chain cells [llength $chained]"
  if {[llength $chained]} {
    remove_buffers {*}$chained
  }
  return [llength $chained]
}
