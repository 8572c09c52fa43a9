# ============================================================================
# scan_stitch.tcl : four slice chains stitched by location
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

set scan_ins  {}
set scan_outs {}
foreach bterm [helpers::ordered_signal_ports $block] {
    switch [lindex [helpers::split_port [$bterm getName]] 0] {
        scan_in  { lappend scan_ins  $bterm }
        scan_out { lappend scan_outs $bterm }
    }
}

# The slice has no synchronizer, so any flop may end a chain.
# Each chain ends on a flop with an active-low synchronous reset (Yosys
# names them $_SDFF_PN and $_SDFFE_PN), so that scan_out is known once reset
# has acted. The name is only a hint, and the four-state run judges it.
scan::stitch $block $scan_ins $scan_outs [scan::flops $block] {} {{*$_SDFF_PN?_*} {*$_SDFFE_PN?P_*}}
