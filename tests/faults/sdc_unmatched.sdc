# ============================================================================
# sdc_unmatched.sdc  Input delay on a port the block does not have
# ============================================================================

set_input_delay {*}$core_reference -max 3.0 [get_ports s_left_tkeep]
