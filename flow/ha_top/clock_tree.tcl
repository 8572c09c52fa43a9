# ============================================================================
# clock_tree.tcl : clock wire model ahead of the top tree
# ============================================================================

# Clock nets are routed on M6 and M7 alone (global route section of
# config.mk), so the builder gets the mean of their fitted RC (layer_rc.tcl)
# in place of the platform's lowest-layer estimate.
set_wire_rc -clock -resistance 0.011834 -capacitance 0.18468

# ---------------------------------------------------------------- register multiplexer
# The builder takes the register multiplexer's test input on the core root
# for a macro sink and buffers it with the slices. The input is left off the
# core tree here, and the tree stage hangs it on the core tree net that
# suits capture (clock_repair.tcl).
[[[ord::get_db_block] findInst u_clk_mux_reg.u_select] findITerm B1] disconnect
