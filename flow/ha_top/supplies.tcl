# ============================================================================
# supplies.tcl : supply pins of cells added by repair
# ============================================================================

# Design repair and port buffering add cells whose supply pins are still open
global_connect
