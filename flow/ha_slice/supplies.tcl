# ============================================================================
# supplies.tcl : supply pins of placement-added cells connected
# ============================================================================

# Buffers added by timing-driven placement and repair come without supply
# connections, and the flow does not connect them again before its final
# report. The grid's global connection rules are kept in the database.
global_connect
