# ============================================================================
# extract.tcl  Parasitics of a routed database
# ============================================================================

# Extraction rewrites the router's pin patches as diagonal wires, which the
# router then refuses (DRT-1010), so it runs in a session of its own.
read_db $::env(ODB)

# As in sign-off: the flow's rules with the kit's cut resistances, one
# extraction read at every corner
foreach {layer ohms} {Cont 22.0 Via1 20.0 Via2 20.0 Via3 20.0 Via4 20.0 TopVia1 4.0 TopVia2 2.2} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules
write_spef $::env(SPEF)
