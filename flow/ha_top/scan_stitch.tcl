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

proc place_at_pin {block inst bterm} {
    set master [$inst getMaster]
    set pin    [[lindex [$bterm getBPins] 0] getBBox]
    set core   [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}

# The top's own chain inputs have no load before stitching, so the flow's
# port buffering passed over them and scan_in[35] met its first flop with no
# buffer between (run R032). Each gets a buffer beside its pin here, and the
# stitch then starts from the buffer's output.
proc buffer_scan_input {block bterm} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    [$buffer findITerm A] connect [$bterm getNet]
    [$buffer findITerm Y] connect [odb::dbNet_create $block ${name}_chain]
    place_at_pin $block $buffer $bterm
}

foreach bterm [scan_ports $block scan_in {32 33 34 35}] {
    buffer_scan_input $block $bterm
}

# The slices' chain outputs cross the die to the south edge. Placement left
# their port buffers beside the slices, and design repair never buffers a
# net that ends at a port, so the wire to the pin stayed bare (a 1,280 ps
# edge at scan_out[2], run R034). The port buffer goes beside its pin here,
# and repair then buffers the long wire in front of it.
set slice_chains {}
for {set bit 0} {$bit < 32} {incr bit} {
    lappend slice_chains $bit
}
foreach bterm [scan_ports $block scan_out $slice_chains] {
    foreach iterm [[$bterm getNet] getITerms] {
        set driver [$iterm getInst]
        if {[$iterm isOutputSignal] && ![[$driver getMaster] isBlock]} {
            place_at_pin $block $driver $bterm
        }
    }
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
