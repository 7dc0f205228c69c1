# ============================================================================
# cts.tcl  Timing repair after the clock tree
# ============================================================================

# ----------------------------------------------------------------------------
# Constraints with the tree built
# ----------------------------------------------------------------------------

# The port budgets count from the registers' mean clock arrival, which exists
# only now, so the functional SDC is read again.
set ::clock_tree_built 1
source $::env(HOWLITE_FUNC_SDC)
set_max_transition 0.150 -clock_path [all_clocks]
source $::env(HOWLITE_FLOW)/cts_sram_clock.tcl

# The SRAM clock pins join the tree after its own repair
repair_clock_nets

# scan_en is left free in the flow so that the shift paths get hold repair
# as well. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement

# test_mode reaches every clock gate and reset bypass, and repair_design
# skips a net held constant, so the case analysis is lifted for slew and
# load repair only. Left free for timing repair, test_mode opens paths that
# neither mode has (presetn to pready at -3.37 ns on the routed run eco-17t
# database).
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

repair_timing_helper

# Rebuffer chains of the repair, then sizing and hold once more
source $::env(HOWLITE_FLOW)/rebuffer_chains.tcl
if {[remove_rebuffer_chains]} {
  estimate_parasitics -placement
  repair_design -match_cell_footprint
  estimate_parasitics -placement
  repair_timing -setup -skip_buffering -repair_tns 100 -match_cell_footprint
  repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -repair_tns 100 -match_cell_footprint
}

# In a rebuild on a new host with routability-driven placement (run
# place-14a), the hold buffers left 38 to 43 APB, point output and
# synchronizer cells in the south-west corner that the default legalization
# window (500 sites, 100 rows) could not seat (DPL-0036). The legalization
# then retries with a window of 2,000 sites and 300 rows and says so, so that
# the stage's reports show the result: there the retry seated them up to
# 518 um away and setup fell to -2.19 ns. A CTS NOTE line in the log means
# that the placement left too little room.
if {[catch {detailed_placement} message]} {
  puts "CTS NOTE: default legalization window failed ($message), retried with a wider one"
  detailed_placement -max_displacement {960 1134}
}
check_placement -verbose
estimate_parasitics -placement

# ----------------------------------------------------------------------------
# Reports
# ----------------------------------------------------------------------------

set report $::env(REPORTS_DIR)/cts_timing.rpt
report_checks -path_delay max -group_path_count 5 -scenes slow -format full_clock_expanded \
  -fields {slew cap fanout} -digits 3 > $report
report_checks -path_delay min -group_path_count 5 -scenes fast -format full_clock_expanded \
  -digits 3 >> $report
foreach corner $::env(CORNERS) {
  puts "Corner $corner"
  report_checks -path_delay max -scenes $corner -format slack_only
  report_checks -path_delay min -scenes $corner -format slack_only
}
report_tns -max
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_design_area
