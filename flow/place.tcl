# ============================================================================
# place.tcl  Setup repair and reports after detailed placement
# ============================================================================

set block [ord::get_db_block]
source $::env(LAYER_PARASITICS_FILE)

# Setup repair
# Hold waits for the clock tree, so only setup is repaired here.
estimate_parasitics -placement
repair_timing_helper -setup

# ----------------------------------------------------------------------------
# Rebuffer chains
# ----------------------------------------------------------------------------

# repair_timing can string dozens of single-fanout rebuffer cells along a
# path and then fail on it. Such chains are removed and the repair runs once
# more by sizing alone. remove_buffers with no names strips every buffer, so
# it is called only with a list.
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
  estimate_parasitics -placement

  # The removed chains leave long wires on weak drivers, which are buffered
  # again for slew and load before sizing takes over.
  repair_design -match_cell_footprint
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -repair_tns $::env(TNS_END_PERCENT) -match_cell_footprint
}

detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/place_timing.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
