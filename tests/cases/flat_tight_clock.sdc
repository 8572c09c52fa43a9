# ============================================================================
# flat_tight_clock.sdc : the top's constraints at a 500 ps core clock
# ============================================================================

# A period that no routed path meets, so flat timing must fail.
source constraints/ha_top.sdc
if {$mode ne "shift"} {
    create_clock -name clk_core -period 500 [get_ports clk_core]
    set_clock_uncertainty -setup 40 [get_clocks clk_core]
    set_clock_uncertainty -hold  10 [get_clocks clk_core]
}
