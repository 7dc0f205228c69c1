# ============================================================================
# views.tcl  Abstract and timing views of the final block
# ============================================================================

# One corner to a session, since with several corners loaded the fast view
# takes the slow clock-to-output times.

set view $::env(VIEW)
set pdk  $::env(PDK_ROOT)/ihp-sg13g2/libs.ref

if {$view eq "lef"} {
  read_db $::env(ODB)
  write_abstract_lef -bloat_occupied_layers $::env(OUTPUT)
  exit
}

set libraries [dict create \
  slow [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_slow_1p08V_125C.lib \
             $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib] \
  fast [list $pdk/sg13g2_stdcell/lib/sg13g2_stdcell_fast_1p32V_m40C.lib \
             $pdk/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib]]
if {![dict exists $libraries $view]} {
  error "unknown view $view"
}
foreach library [dict get $libraries $view] {
  read_liberty $library
}
read_db $::env(ODB)
set ::clock_tree_built 1
read_sdc $::env(SDC)
read_spef $::env(SPEF)

# The clock ports' driving cell would be counted into every arc of the view
set_input_transition 0.0 [get_ports {clk pclk}]

write_timing_model -library_name howlite_$view -cell_name howlite $::env(OUTPUT)
