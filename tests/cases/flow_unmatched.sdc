# ============================================================================
# flow_unmatched.sdc : slice constraints with a port that does not exist
# ============================================================================

source constraints/ha_slice.sdc
set_false_path -from [get_ports no_such_port]
