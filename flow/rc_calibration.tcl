# ============================================================================
# rc_calibration.tcl  Wire estimates of a routed database for calibration
# ============================================================================

# Each estimate is written with one layer's capacitance and resistance set
# to 1 per um and the rest to zero, so that its SPEF gives every net's
# length on that layer. rc_calibration.py fits these lengths to sign-off's
# extraction of the same database.

foreach library $::env(LIBRARIES) {
  read_liberty $library
}
read_db $::env(ODB)
read_sdc $::env(SDC)

set out    $::env(OUTPUT_DIR)
set layers {Metal1 Metal2 Metal3 Metal4 Metal5}
set vias   {Via1 Via2 Via3 Via4}

proc clear_rc {} {
  foreach layer {Metal1 Metal2 Metal3 Metal4 Metal5} {
    set_layer_rc -layer $layer -resistance 0 -capacitance 0
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -via $via -resistance 0
  }
  set_wire_rc -signal -resistance 0 -capacitance 0
  set_wire_rc -clock  -resistance 0 -capacitance 0
}

# Global routing lengths by layer
foreach layer $layers {
  clear_rc
  set_layer_rc -layer $layer -resistance 1 -capacitance 1
  estimate_parasitics -global_routing -spef_file $out/grt_$layer.spef
}

# Via counts by cut layer
foreach via $vias {
  clear_rc
  set_layer_rc -via $via -resistance 1
  estimate_parasitics -global_routing -spef_file $out/grt_$via.spef
}

# Steiner lengths of the placement estimate
clear_rc
set_wire_rc -signal -resistance 1 -capacitance 1
set_wire_rc -clock  -resistance 1 -capacitance 1
estimate_parasitics -placement -spef_file $out/placement.spef
