# ============================================================================
# flow_unconstrained.sdc : core clock without any port budget
# ============================================================================

create_clock -name clk_core -period 1250 [get_ports clk]
