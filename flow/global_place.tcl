# ============================================================================
# global_place.tcl  Steps between global and detailed placement
# ============================================================================

set block [ord::get_db_block]

# Channel N cap
# The detailed placer reads a partial blockage as a hard one, so the cap on
# channel N ends with global placement.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && ![$blockage isSoft]} {
    odb::dbBlockage_destroy $blockage
  }
}

# Scan chains
source [file join [file dirname [info script]] scan_stitch.tcl]

# Scan enable and test mode trees
# The flow reads the functional SDC, which holds scan_en and test_mode by
# case analysis, and repair_design skips nets held constant. Both nets reach
# every scan flop or clock gate, so they are buffered here with the case
# analysis lifted for this session only.
unset_case_analysis [get_ports {scan_en test_mode}]
estimate_parasitics -placement
repair_design_helper

# Supplies of the buffers added since the power grid
global_connect
