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
