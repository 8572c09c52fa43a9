# ============================================================================
# clock_tree.tcl : clock wire model ahead of the slice tree
# ============================================================================

# The platform estimates clock wires at 51 ohm/um, the value of the lowest
# layers. The tree's trunks route on M5 and M6, so the builder gets M5's RC,
# which keeps it from adding levels for delay that the wires do not have.
set_wire_rc -clock -layer M5
