# ============================================================================
# clock_tree.tcl : clock wire model ahead of the top tree
# ============================================================================

# The trunks run on M5 to M7 across the die, so the builder gets M5's RC in
# place of the platform's lowest-layer estimate.
set_wire_rc -clock -layer M5
