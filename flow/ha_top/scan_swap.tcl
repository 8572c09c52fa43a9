# ============================================================================
# scan_swap.tcl : top flops swapped for scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

scan::swap [ord::get_db_block] scan_en

# The swap rebuilds every flop under its old name, and the timer drops the
# rebuilt flops from the crossing exceptions that name them, leaving those
# empty. The constraints are cleared and read again to bind the new flops.
sta::clear_sta
read_sdc $::env(RESULTS_DIR)/1_synth.sdc
