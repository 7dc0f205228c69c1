# ============================================================================
# global_route_repair.tcl  Repair on the global routes, then routing again
# ============================================================================

# The platform flow repairs between incremental global routes. In run 18
# the incremental route after setup repair searched for 55 minutes without
# ending (maze routing around the cells that legalization had moved), so
# the stage repairs here, legalizes, and routes the whole design again,
# which takes about two minutes.
set block [ord::get_db_block]

# Two rounds. The routing of the whole design after a repair takes other
# paths round the moved cells, so the first round's repair met -0.40 ns on
# its own estimate and -0.87 ns on the routes that followed (run 34). A
# second repair on those routes gave -0.36 ns and -13.0 ns TNS, against
# -0.87 and -57.4 ns after one (run 35); a third gave -0.54 and -27.0 ns, so
# the stage stops after two.
foreach round {1 2} {
  estimate_parasitics -global_routing
  puts "Global route repair round $round"
  report_worst_slack -max

  # Slew and load, with test_mode free so that its net is repaired too
  unset_case_analysis [get_ports test_mode]
  repair_design -match_cell_footprint -verbose
  set_case_analysis 0 [get_ports test_mode]

  # Setup only; hold stays as the clock tree stage repaired it
  estimate_parasitics -global_routing
  repair_timing -setup -setup_margin 0 -repair_tns 100 -match_cell_footprint -verbose

  detailed_placement
  check_placement -verbose

  # Global routing of every net
  global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_post_repair_$round.rpt \
    -congestion_iterations 30 -congestion_report_iter_step 5 -verbose
}

# Antennas wait for the ECO round, whose fresh global routing repairs them.
# Repaired here, after the setup repair, the diodes' incremental routes
# stopped with GRT-0232 (run 20).

estimate_parasitics -global_routing
write_guides $::env(RESULTS_DIR)/route.guide

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/grt_timing.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -digits 3 >> $report
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_worst_slack -max
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
