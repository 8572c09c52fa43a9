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

# ---------------------------------------------------------------- registers on trunk nets
# The builder hangs a register that no cluster took on a trunk net, at fewer
# levels than its neighbours. A south-band register on the trunk from the row
# channel (87 um) saw 277 ps of clock slew at TT (run R032). Each such sink is
# moved to the nearest leaf below that trunk.
proc clock_buffer_loads {net} {
    set buffers {}
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]
            && [[$inst findITerm Y] getNet] ne "NULL"} {
            lappend buffers $inst
        }
    }
    return $buffers
}

proc clock_sink_loads {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "CLK"} {
            lappend sinks $iterm
        }
    }
    return $sinks
}

proc nearest_inst {insts x y} {
    set best ""
    foreach inst $insts {
        lassign [$inst getLocation] inst_x inst_y
        set distance [expr {abs($inst_x - $x) + abs($inst_y - $y)}]
        if {$best eq "" || $distance < $best_distance} {
            set best $inst
            set best_distance $distance
        }
    }
    return $best
}

set block [ord::get_db_block]
foreach net [$block getNets] {
    set buffers [clock_buffer_loads $net]
    if {![llength $buffers]} {
        continue
    }
    foreach sink [clock_sink_loads $net] {
        lassign [[$sink getInst] getLocation] x y
        set leaf [nearest_inst $buffers $x $y]
        set leaf_net [[$leaf findITerm Y] getNet]
        while {[llength [set below [clock_buffer_loads $leaf_net]]]} {
            set leaf [nearest_inst $below $x $y]
            set leaf_net [[$leaf findITerm Y] getNet]
        }
        $sink disconnect
        $sink connect $leaf_net
        lassign [$leaf getLocation] leaf_x leaf_y
        puts [format "clock sink moved: %s from %s to %s, %.1f um away" [[$sink getInst] getName] \
            [$net getName] [$leaf getName] \
            [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]]
    }
}
estimate_parasitics -placement

# ---------------------------------------------------------------- upper slices' clock feed
# The tree reaches an upper slice's clock pin, on its north edge, from a
# buffer in the channel between the rows, and its wire model runs straight
# over the slice. The router takes that wire round through a vertical
# channel instead, unbuffered, which left the pin 109 to 196 ps late at FF
# with up to 591 ps of transition (run R029). The wire is given that path
# with a buffer at each corner: in the row channel at the foot of the
# nearest vertical channel, at its head in the north band, and beside the
# pin. Repair below then sees the delay that routing will give.
set core [$block getCoreArea]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ha_slice"} {
        lappend slices $inst
    }
}
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
set upper {}
set gaps {}
foreach inst $slices {
    set box [$inst getBBox]
    if {[$box yMin] + [$box yMax] > 2 * $middle} {
        lappend upper $inst
        lappend gaps [list [$box xMin] [$box xMax]]
    }
}
set gaps [lsort -integer -index 0 $gaps]
set edges [list [$core xMin]]
foreach gap $gaps {
    lappend edges {*}$gap
}
lappend edges [$core xMax]
set channels {}
foreach {left right} $edges {
    lappend channels [expr {($left + $right) / 2000.0}]
}

set feed_cell BUFx16f_ASAP7_75t_L
foreach inst $upper {
    set name [$inst getName]
    set box [$inst getBBox]
    set pin_box [[$inst findITerm clk] getBBox]
    set pin_x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2000.0}]
    set channel [lindex $channels 0]
    foreach x $channels {
        if {abs($x - $pin_x) < abs($channel - $pin_x)} {
            set channel $x
        }
    }
    set north [expr {[$box yMax] / 1000.0}]
    set foot [expr {[$box yMin] / 1000.0 - 5.0}]
    set load [get_pins $name/clk]
    foreach {stage x y} [list pin $pin_x [expr {$north + 1.5}] head $channel [expr {$north + 3.0}] \
                             foot $channel $foot] {
        insert_buffer -buffer_cell $feed_cell -load_pins $load -location [list $x $y] \
            -buffer_name clock_${stage}_$name
        set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        set load [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
    }
    puts "clock feed: $name pin x $pin_x, channel x $channel"
}
estimate_parasitics -placement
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
