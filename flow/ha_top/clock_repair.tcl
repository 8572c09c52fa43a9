# ============================================================================
# clock_repair.tcl : constraints again, then repair on the built tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built.
set ::clock_tree_built 1
read_sdc $::env(TOP_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- tree
report_clock_skew
report_clock_latency -include_internal_latency

# ---------------------------------------------------------------- test mode
# test_mode is a constant in every timed mode, so repair passes over its net
# and the clock multiplexers' selects behind it (716 ps of slew in run R013).
# They are repaired here with the constant lifted.
unset_case_analysis [get_ports test_mode]
repair_design_helper
set_case_analysis 0 [get_ports test_mode]

# ---------------------------------------------------------------- repair
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect
estimate_parasitics -placement

# ---------------------------------------------------------------- report
report_worst_slack -max
report_worst_slack -min
report_tns
