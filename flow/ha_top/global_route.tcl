# ============================================================================
# global_route.tcl : design repair again on the final global routes
# ============================================================================

# Design repair runs before timing repair, and the hold buffers and the
# incremental routes after it leave long nets that the estimate itself reads
# over the limit (the slices' reset net at 438 ps, run R031). Design repair
# and hold repair run once more on the routes as they stand.
global_route -start_incremental
repair_design_helper
repair_timing_helper -hold
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing

# ---------------------------------------------------------------- report
report_worst_slack -max
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators
