# ============================================================================
# eco.tcl  Hold and setup repair on the routed database
# ============================================================================

# One round on extracted parasitics: fillers out, repair, legalize the new
# cells, reroute the touched nets, fillers back.

set pdk $::env(PDK_ROOT)/ihp-sg13g2/libs.ref
define_corners slow fast
foreach library [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
                      $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] {
  read_liberty -corner slow $library
}
foreach library [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
                      $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib] {
  read_liberty -corner fast $library
}
read_db $::env(ODB)

set ::clock_tree_built 1
read_sdc $::env(SDC)

# scan_en stays free, so the shift paths get hold repair as well
unset_case_analysis [get_ports scan_en]
set_dont_use {sg13g2_lgcp_1 sg13g2_sighold sg13g2_dfrbp_2}
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

# ----------------------------------------------------------------------------
# Parasitics and repair
# ----------------------------------------------------------------------------

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
set_propagated_clock [all_clocks]

puts "Before the repair"
report_worst_slack -max
report_worst_slack -min

set before [dict create]
foreach inst [[ord::get_db_block] getInsts] {
  dict set before [$inst getName] [[$inst getMaster] getName]
}

remove_fillers
repair_timing -hold -hold_margin 0.05 -setup_margin 0.0 -verbose
repair_timing -setup -skip_buffer_removal -verbose

# ----------------------------------------------------------------------------
# Legalization and routing of the touched nets
# ----------------------------------------------------------------------------

set block [ord::get_db_block]
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [[$inst getMaster] getName]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getName] $net
    }
  }
}
puts "ECO nets to reroute: [dict size $touched]"

global_route -start_incremental
detailed_placement
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/eco_drc.rpt -verbose 1
filler_placement {sg13g2_fill_1 sg13g2_fill_2}
global_connect

extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
puts "After the repair"
report_worst_slack -max
report_worst_slack -min
write_db $::env(OUTPUT)
