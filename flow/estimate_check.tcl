# ============================================================================
# estimate_check.tcl  Endpoint slack from estimate or extraction
# ============================================================================

# Writes the setup slack of the worst endpoints at the slow corner, from the
# placement or global-route estimate (ESTIMATE) or from a SPEF, for
# flow/estimate_check.py to compare.

set timing_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
read_liberty $timing_lib/sg13g2_stdcell_slow_1p08V_125C.lib
read_liberty $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib
read_db $::env(ODB)
source [file join [file dirname [info script]] set_rc.tcl]

if {[info exists ::env(SPEF)]} {
  read_spef $::env(SPEF)
} elseif {$::env(ESTIMATE) in {placement global_routing}} {
  estimate_parasitics -$::env(ESTIMATE)
} else {
  error "ESTIMATE is $::env(ESTIMATE), not placement or global_routing"
}
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]

report_checks -path_delay max -group_path_count $::env(ENDPOINTS) -endpoint_path_count 1 \
  -format end -digits 4 > $::env(OUTPUT)
