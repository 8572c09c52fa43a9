# ============================================================================
# clock_repair.tcl : constraints again, then repair on the built tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built. The flow no longer knows its SDC here, so the
# path comes under a name of the slice's own.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- report
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
