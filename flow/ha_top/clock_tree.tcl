# ============================================================================
# clock_tree.tcl : clock wire model ahead of the top tree
# ============================================================================

# Clock nets are routed on M6 and M7 alone (global route section of
# config.mk), so the builder gets the mean of their fitted RC (layer_rc.tcl)
# in place of the platform's lowest-layer estimate.
set_wire_rc -clock -resistance 0.011834 -capacitance 0.18468
