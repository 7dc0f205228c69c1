# ============================================================================
# extract.tcl  Parasitics of a routed database per corner
# ============================================================================

# Extraction rewrites the router's pin patches as diagonal wires, which the
# router then refuses (DRT-1010), so it runs in a session of its own.
read_db $::env(ODB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(FLOW_HOME)/platforms/ihp-sg13g2/rcx_patterns.rules

# The platform's rules are nominal only. Sign-off takes their capacitance
# times 1.12 at the slow corner and 0.88 at the fast one, and so does the
# repair.
adjust_rc -cc_factor 1.12 -gndc_factor 1.12
write_spef $::env(SPEF_SLOW)
adjust_rc -cc_factor [expr {0.88 / 1.12}] -gndc_factor [expr {0.88 / 1.12}]
write_spef $::env(SPEF_FAST)
