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

source $::env(HOWLITE_FLOW)/rebuffer_chains.tcl
if {[remove_rebuffer_chains]} {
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
