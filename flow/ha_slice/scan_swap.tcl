# ============================================================================
# scan_swap.tcl : slice flops swapped for scan flops
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

scan::swap [ord::get_db_block] scan_en
