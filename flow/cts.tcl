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
source $::env(HOWLITE_FLOW)/cts_sram_clock.tcl

# scan_en is left free in the flow so that the shift paths get hold repair
# as well. Sign-off holds it by case analysis in each mode.
unset_case_analysis [get_ports scan_en]

# ----------------------------------------------------------------------------
# Repair
# ----------------------------------------------------------------------------

estimate_parasitics -placement
repair_timing_helper
detailed_placement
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
report_design_area
