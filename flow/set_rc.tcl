# ============================================================================
# set_rc.tcl  Wire resistance and capacitance for the estimates
# ============================================================================

# Fitted to sign-off's extraction of the final layout of run eco-16; the
# derivation is in the plan's section on wire estimates. Sign-off reads one
# extraction at every corner, so the values hold for both flow corners.
# Resistance in kohm/um, capacitance in pF/um.

# Global routing estimate by layer
# Capacitance is the per-layer fit times 1.27, the factor that brings the
# estimated slack of the 100 worst sign-off endpoints to it on average.
set_layer_rc -layer Metal1 -resistance 8.54576E-03 -capacitance 1e-10
set_layer_rc -layer Metal2 -resistance 0.647E-03   -capacitance 1.680E-04
set_layer_rc -layer Metal3 -resistance 0.475E-03   -capacitance 2.139E-04
set_layer_rc -layer Metal4 -resistance 0.907E-03   -capacitance 2.430E-04
set_layer_rc -layer Metal5 -resistance 0.773E-03   -capacitance 2.468E-04

# Cut resistance as extracted
set_layer_rc -via Via1    -resistance 20.0E-03
set_layer_rc -via Via2    -resistance 20.0E-03
set_layer_rc -via Via3    -resistance 20.0E-03
set_layer_rc -via Via4    -resistance 20.0E-03
set_layer_rc -via TopVia1 -resistance 4.0E-03
set_layer_rc -via TopVia2 -resistance 2.2E-03

# Placement estimate per um of Steiner length
set_wire_rc -signal -resistance 1.40E-03 -capacitance 2.795E-04
set_wire_rc -clock  -resistance 0.63E-03 -capacitance 2.032E-04
