# ============================================================================
# eco_corners.tcl  Libraries of the ECO sessions by corner
# ============================================================================

# Sign-off times hold at the typical corner as well, so the ECO loads it.
# Standard cells from the platform and SRAMs from the kit, as in
# flow/config.mk.
set timing_lib $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_lib   $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set ::corners {slow typ fast}
set corners $::corners
define_corners {*}$corners
foreach {corner stdcell sram} {
  slow sg13g2_stdcell_slow_1p08V_125C RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C
  typ  sg13g2_stdcell_typ_1p20V_25C   RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C
  fast sg13g2_stdcell_fast_1p32V_m40C RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C
} {
  read_liberty -corner $corner $timing_lib/$stdcell.lib
  read_liberty -corner $corner $sram_lib/$sram.lib
}

# Sign-off times the slow corner with the extraction's capacitance times
# 1.12 and the fast corner with 0.88. Earlier ECO rounds read the nominal
# extraction at every corner: run 40's round read -0.462 ns of setup after
# its reroute where sign-off then read -0.868 ns.
set ::corner_cap_factor [dict create slow 1.12 typ 1.0 fast 0.88]
set ::spef_scaler [file join [file dirname [file normalize [info script]]] spef_scale.py]

proc read_corner_spefs {spef} {
  foreach corner $::corners {
    set factor [dict get $::corner_cap_factor $corner]
    set file $spef
    if {$factor != 1.0} {
      set file "[file rootname $spef]_$corner.spef"
      exec python3 $::spef_scaler $spef $file $factor >@ stdout 2>@ stderr
    }
    read_spef -corner $corner $file
  }
}
