# ============================================================================
# scan_stitch.tcl : the top's own chains, three core and one register
# ============================================================================

source [file join [file dirname [info script]] .. common scan.tcl]

set block [ord::get_db_block]

# Each flop's domain follows the clock multiplexer that drives its clock pin
set domains [dict create core {} reg {}]
foreach inst [scan::flops $block] {
    set net [[$inst findITerm CLK] getNet]
    set root ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set root [[$iterm getInst] getName]
        }
    }
    switch -glob -- $root {
        u_clk_mux_core.* { dict lappend domains core $inst }
        u_clk_mux_reg.*  { dict lappend domains reg $inst }
        default {
            utl::error FLW 10 "scan_stitch: clock of [$inst getName] comes from '$root', not a domain root"
        }
    }
}

proc scan_ports {block bus bits} {
    lmap bit $bits {$block findBTerm "$bus\[$bit\]"}
}

# Slice chains use ports 0 to 31. No chain ends on a synchronizer's first
# stage, whose output may still be metastable when it reaches the port. Each
# ends on a flop with an active-low synchronous reset (Yosys names them
# $_SDFF_PN and $_SDFFE_PN), so that scan_out is known once reset has acted.
# The name is only a hint, and the four-state run judges it.
set reset_flops {{*$_SDFF_PN?_*} {*$_SDFFE_PN?P_*}}
scan::stitch $block [scan_ports $block scan_in {32 33 34}] [scan_ports $block scan_out {32 33 34}] \
    [dict get $domains core] {*first_stage*} $reset_flops
scan::stitch $block [scan_ports $block scan_in 35] [scan_ports $block scan_out 35] \
    [dict get $domains reg] {*first_stage*} $reset_flops

estimate_parasitics -placement
