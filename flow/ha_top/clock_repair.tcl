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

# ---------------------------------------------------------------- slice clock spine
# The builder drives the slices' pins from a macro tree of long wires that
# do not scale with the corner, and its wire model runs straight over the
# upper slices, which the router goes round. A slice's registers clocked up
# to 150 ps after the north band's at SS and 130 ps at FF (run R046). That
# tree is taken out, and the slices are driven from the same root net by a
# spine along the channels that the router takes: a buffer at the centre of
# the row channel beside the clock multiplexer, one for each half of the
# array at the foot of its vertical channel, then a head at the top of that
# channel for the two upper slices or a middle buffer in the row channel for
# each lower slice, and a buffer before each pin. Every slice is four
# buffers from the multiplexer. Buffers are then added before the pin of a
# slice that is early, and at the spine's root, until the slices' registers
# clock with the north band's registers at SS.
set ::spine_cell BUFx16f_ASAP7_75t_L
set delay_cell    BUFx6f_ASAP7_75t_L
set ::block       $block

proc microns {value} {
    return [expr {$value / double([$::block getDbUnitsPerMicron])}]
}

proc buffer_input {load} {
    set driver [get_pins -of_objects [get_nets -of_objects $load] -filter "direction == output"]
    return [get_pins [get_full_name [get_cells -of_objects $driver]]/A]
}

proc spine_buffer {loads x y name} {
    insert_buffer -buffer_cell $::spine_cell -load_pins $loads -location [list $x $y] -buffer_name $name
    return [buffer_input [lindex $loads 0]]
}

# Builder's slice tree out
set slice_names {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ha_slice"} {
        lappend slice_names [$inst getName]
    }
}
set macro_buffers {}
set root_net ""
foreach name $slice_names {
    set net [[[$block findInst $name] findITerm clk] getNet]
    while {1} {
        set driver [$net getFirstOutput]
        set inst [$driver getInst]
        if {![string match BUF* [[$inst getMaster] getName]]} {
            break
        }
        if {[$inst getName] ni $macro_buffers} {
            lappend macro_buffers [$inst getName]
        }
        set net [[$inst findITerm A] getNet]
    }
    if {$root_net ne "" && [$net getName] ne [$root_net getName]} {
        utl::error FLW 30 "clock_repair: the slices' clock trees start on more than one net"
    }
    set root_net $net
}
foreach name $macro_buffers {
    foreach iterm [[[[$block findInst $name] findITerm Y] getNet] getITerms] {
        set load [$iterm getInst]
        if {[$iterm isInputSignal] && [$load getName] ni $macro_buffers && [$load getName] ni $slice_names} {
            utl::error FLW 31 "clock_repair: $name of the slices' tree also drives [$load getName]"
        }
    }
}
foreach name $slice_names {
    [[$block findInst $name] findITerm clk] disconnect
}
foreach name $macro_buffers {
    set inst [$block findInst $name]
    set output [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {[llength [$output getITerms]] == 0} {
        odb::dbNet_destroy $output
    }
}
foreach name $slice_names {
    [[$block findInst $name] findITerm clk] connect $root_net
}
set ::slice_clock_pins $slice_names
puts "clock spine: [llength $macro_buffers] buffers of the builder's slice tree removed, slices on [$root_net getName]"
estimate_parasitics -placement

set middle [expr {([[$block getCoreArea] yMin] + [[$block getCoreArea] yMax]) / 2}]
set upper {}
set lower {}
foreach name $::slice_clock_pins {
    set box [[$block findInst $name] getBBox]
    if {[$box yMin] + [$box yMax] > 2 * $middle} {
        lappend upper [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    } else {
        lappend lower [list $name [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
    }
}
set upper [lsort -integer -index 1 $upper]
set lower [lsort -integer -index 1 $lower]
if {[llength $upper] != 4 || [llength $lower] != 4} {
    utl::error FLW 32 "clock_repair: expected two rows of four slices"
}
set channels {}
foreach left [lrange $upper 0 2] right [lrange $upper 1 3] {
    lappend channels [microns [expr {([lindex $left 2] + [lindex $right 1]) / 2}]]
}
set row_y       [microns [expr {([lindex $lower 0 4] + [lindex $upper 0 3]) / 2}]]
set north_y     [microns [lindex $upper 0 4]]
set west_x      [lindex $channels 0]
set centre_x    [lindex $channels 1]
set east_x      [lindex $channels 2]

proc pin_x {name} {
    set box [[[$::block findInst $name] findITerm clk] getBBox]
    return [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
}

# Pin buffers, a lower slice's in the middle of the row channel
array set pin_buffer {}
foreach entry $upper {
    set name [lindex $entry 0]
    set pin_buffer($name) [spine_buffer [get_pins $name/clk] [pin_x $name] [expr {$north_y + 1.5}] \
        clock_pin_$name]
}
foreach entry $lower {
    set name [lindex $entry 0]
    set pin_buffer($name) [spine_buffer [get_pins $name/clk] [pin_x $name] $row_y clock_pin_$name]
}

# Heads of the outer channels for the upper slices, middles for the lower
set half_loads(west) {}
set half_loads(east) {}
foreach {half channel pair} [list west $west_x [lrange $upper 0 1] east $east_x [lrange $upper 2 3]] {
    set loads [lmap entry $pair {set pin_buffer([lindex $entry 0])}]
    lappend half_loads($half) [spine_buffer $loads $channel [expr {$north_y + 3.0}] clock_head_$half]
}
foreach {half channel entry} [list west $west_x [lindex $lower 0] west $west_x [lindex $lower 1] \
                                  east $east_x [lindex $lower 2] east $east_x [lindex $lower 3]] {
    set name [lindex $entry 0]
    lappend half_loads($half) [spine_buffer $pin_buffer($name) [expr {([pin_x $name] + $channel) / 2}] \
        $row_y clock_middle_$name]
}

# Halves and centre. The multiplexer stands in the row channel, so the
# centre buffer is its only load on the spine.
set centre_loads {}
foreach {half channel} [list west $west_x east $east_x] {
    lappend centre_loads [spine_buffer $half_loads($half) $channel $row_y clock_half_$half]
}
set spine_root [spine_buffer $centre_loads $centre_x $row_y clock_centre]
set root_driver [$root_net getFirstOutput]
lassign [[$root_driver getInst] getLocation] root_x root_y

# The new nets take the root net's non-default rule. The builder keeps that
# rule on its trunk alone. On the short nets into the lower slices' pins it
# left the global router overflowed at the scan pins beside them after 110
# extra iterations (run R047), so the nets below the halves drop it, as the
# builder's leaves do.
proc clear_leaf_rules {} {
    foreach inst [$::block getInsts] {
        if {[regexp {^clock_(head|middle|pin|trim)_} [$inst getName]]} {
            [[$inst findITerm Y] getNet] setNonDefaultRule NULL
        }
    }
}
clear_leaf_rules

# Target at the pins: the north band's mean arrival less the slice's own
set view [file join $::env(TOP_VIEWS) ha_slice_slow.lib]
set internal {}
set kind ""
foreach line [split [read [open $view]] "\n"] {
    if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $line]} {
        set kind clock_tree
    } elseif {$kind ne "" && [regexp {values\s*\(\s*"([-0-9.eE+]+)} $line -> value]} {
        lappend internal $value
        set kind ""
    }
}
if {[llength $internal] < 2} {
    utl::error FLW 33 "clock_repair: no clock tree path in $view"
}
set internal [expr {([lindex $internal 0] + [lindex $internal 1]) / 2.0}]

set band_clocks {}
foreach pin [all_registers -clock_pins] {
    if {[regexp {^u_(steer|merge)} [get_full_name $pin]]} {
        lappend band_clocks $pin
    }
}

proc mean_arrival {pins} {
    set total 0.0
    foreach pin $pins {
        set total [expr {$total + [get_property $pin arrival_max_rise]}]
    }
    return [expr {$total / [llength $pins]}]
}

proc slice_arrival {name} {
    return [get_property [get_pins $name/clk] arrival_max_rise]
}

estimate_parasitics -placement
set target [expr {[mean_arrival $band_clocks] - $internal}]
puts [format "clock spine: target %.1f ps at the slice pins (north band %.1f ps, slice inside %.1f ps)" \
    $target [expr {$target + $internal}] $internal]

proc latest_slice {} {
    return [tcl::mathfunc::max {*}[lmap name $::slice_clock_pins {slice_arrival $name}]]
}

set step 30.0
set count 0
set previous [latest_slice]
while {$previous < $target - $step / 2 && $count < 16} {
    insert_buffer -buffer_cell $delay_cell -load_pins $spine_root \
        -location [list [microns $root_x] [microns $root_y]] -buffer_name clock_delay
    set spine_root [buffer_input $spine_root]
    estimate_parasitics -placement
    set latest [latest_slice]
    set step [expr {max(5.0, $latest - $previous)}]
    set previous $latest
    incr count
}
puts [format "clock spine: %d delay buffers at the root, latest slice pin %.1f ps" $count $previous]

foreach name $::slice_clock_pins {
    set count 0
    set arrival [slice_arrival $name]
    set load $pin_buffer($name)
    lassign [[$block findInst [get_full_name [get_cells -of_objects $load]]] getLocation] x y
    while {$arrival < $target - $step / 2 && $count < 6} {
        insert_buffer -buffer_cell $delay_cell -load_pins $load \
            -location [list [microns $x] [microns $y]] -buffer_name clock_trim_$name
        set load [buffer_input $load]
        estimate_parasitics -placement
        set arrival [slice_arrival $name]
        incr count
    }
    puts [format "clock spine: %-9s %d trim buffers, pin %.1f ps, registers %.1f ps" $name $count \
        $arrival [expr {$arrival + $internal}]]
    if {$arrival > $target + 10.0} {
        utl::warn FLW 34 [format "clock_repair: %s clocks %.1f ps after the target" $name [expr {$arrival - $target}]]
    }
}
clear_leaf_rules
report_clock_latency -include_internal_latency

# ---------------------------------------------------------------- register domain in capture
# In capture both domains run on clk_scan, and the register domain takes it
# from the core root. Left there, its short tree clocked its registers about
# 400 ps before the core registers that take their data (hold -400.9 ps at
# SS, run R013). A delay at the root did not serve: the two trees shared
# only the clock port, and their derates and different scaling left the
# paths between the domains 137 ps short of hold at FF (run R050). The
# register multiplexer's test input is therefore moved to the core tree
# net, on the way to the core registers of the crossing, that reaches it
# as early as the register tree needs, so that the register domain's
# registers clock with those core registers at SS and both share the path
# down to that net. Buffers before the input make up what is left.
proc sequential {inst} {
    return [expr {[$inst findITerm CLK] ne "NULL"}]
}

proc crossing_registers {from_insts direction} {
    set found [dict create]
    set seen [dict create]
    set pending $from_insts
    while {[llength $pending]} {
        set inst [lindex $pending 0]
        set pending [lrange $pending 1 end]
        foreach iterm [$inst getITerms] {
            if {$direction eq "forward" && ![$iterm isOutputSignal]} continue
            if {$direction eq "backward" && (![$iterm isInputSignal] || [[$iterm getMTerm] getName] eq "CLK")} continue
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
            foreach other [$net getITerms] {
                if {$direction eq "forward" && ![$other isInputSignal]} continue
                if {$direction eq "backward" && ![$other isOutputSignal]} continue
                set next [$other getInst]
                set name [$next getName]
                if {[dict exists $seen $name]} continue
                dict set seen $name 1
                if {[sequential $next]} {
                    dict set found $name $next
                } elseif {[[$next getMaster] getType] ne "BLOCK"} {
                    lappend pending $next
                }
            }
        }
    }
    return [dict values $found]
}

set register_clock_pins [all_registers -clock clk_reg -clock_pins]
set register_insts {}
foreach pin $register_clock_pins {
    lappend register_insts [sta::sta_to_db_inst [get_cells -of_objects $pin]]
}
set register_names [lmap inst $register_insts {$inst getName}]
set core_insts [dict create]
foreach inst [concat [crossing_registers $register_insts forward] [crossing_registers $register_insts backward]] {
    if {[$inst getName] ni $register_names} {
        dict set core_insts [$inst getName] $inst
    }
}
set core_insts [dict values $core_insts]
if {[llength $register_insts] == 0 || [llength $core_insts] == 0} {
    utl::error FLW 35 "clock_repair: no registers found on either side of the register port's crossing"
}
set core_clock_pins [lmap inst $core_insts {sta::find_pin [$inst getName]/CLK}]

# clk_scan as the only clock on both trees while the arrivals are taken
unset_case_analysis [get_ports test_mode]
set_case_analysis 1 [get_ports test_mode]
create_clock -name capture_probe -period 10000 [get_ports clk_scan]
set_propagated_clock [get_clocks capture_probe]
estimate_parasitics -placement

# The core registers are timed before the input loads the core tree, and
# the register tree's insertion below the input with the input on the root
set core_arrival [mean_arrival $core_clock_pins]
set select_inst [$block findInst u_clk_mux_reg.u_select]
set select_input [$select_inst findITerm B1]
$select_input connect [[[$block findInst u_clk_mux_core.u_select] findITerm Y] getNet]
estimate_parasitics -placement
set register_select [sta::find_pin u_clk_mux_reg.u_select/B1]
set register_arrival [mean_arrival $register_clock_pins]
set register_insertion [expr {$register_arrival - [get_property $register_select arrival_max_rise]}]
puts [format "capture: %d register domain registers at %.1f ps (%.1f ps below the multiplexer input), %d core registers across at %.1f ps" \
    [llength $register_clock_pins] $register_arrival $register_insertion [llength $core_clock_pins] $core_arrival]

# The core tree's path to the leaf that clocks most of the crossing's core
# registers, from the leaf up to the root
set leaves [dict create]
foreach inst $core_insts {
    dict incr leaves [[[$inst findITerm CLK] getNet] getName]
}
set leaf [lindex [lsort -stride 2 -index 1 -integer -decreasing $leaves] 0]
set tree_path {}
set net [$block findNet $leaf]
while {$net ne "NULL"} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} break
    set driver_pin [sta::find_pin [[$driver getInst] getName]/[[$driver getMTerm] getName]]
    lappend tree_path [list $net [get_property $driver_pin arrival_max_rise]]
    if {![string match BUF* [[[$driver getInst] getMaster] getName]]} break
    set net [[[$driver getInst] findITerm A] getNet]
}

# The register domain is set 25 ps after the core registers at SS. Its
# tree and delay buffers lose more of their delay at FF than the core
# tree's long south leg does, and this centres the hold of both directions
# at FF. A net up to 40 ps later than that is still taken, because each
# level of the core tree that both domains share narrows their skew at FF
# by more than the 40 ps cost (run R051).
set capture_offset 25.0
set tap_target [expr {$core_arrival + $capture_offset + 40.0 - $register_insertion}]
set tap ""
foreach entry $tree_path {
    lassign $entry net arrival
    if {$arrival <= $tap_target} {
        set tap $net
        break
    }
}
if {$tap eq ""} {
    utl::error FLW 36 "clock_repair: no net of the core tree reaches [format %.1f $tap_target] ps"
}
$select_input disconnect
$select_input connect $tap
estimate_parasitics -placement
set arrival [mean_arrival $register_clock_pins]
set core_arrival [mean_arrival $core_clock_pins]
puts [format "capture: multiplexer input on %s at %.1f ps, registers %.1f ps, core %.1f ps" [$tap getName] \
    [get_property $register_select arrival_max_rise] $arrival $core_arrival]

proc capture_delay {load x y} {
    insert_buffer -buffer_cell $::delay_cell -load_pins $load -location [list $x $y] \
        -buffer_name clock_capture_delay
    return [buffer_input $load]
}

set ::delay_cell $delay_cell
lassign [$select_inst getLocation] select_x select_y
set x [microns $select_x]
set y [microns $select_y]
set load $register_select
set count 0
set step 15.0
while {$arrival < $core_arrival + $capture_offset - $step / 2 && $count < 20} {
    set load [capture_delay $load $x $y]
    incr count
    estimate_parasitics -placement
    set latest [mean_arrival $register_clock_pins]
    set step [expr {max(5.0, $latest - $arrival)}]
    set arrival $latest
    set core_arrival [mean_arrival $core_clock_pins]
}
foreach inst [$block getInsts] {
    if {[string match clock_capture_delay* [$inst getName]]} {
        $inst setDoNotTouch 1
    }
}
puts [format "capture: %d delay buffers before the register multiplexer, registers %.1f ps, core %.1f ps" \
    $count $arrival [mean_arrival $core_clock_pins]]

delete_clock [get_clocks capture_probe]
unset_case_analysis [get_ports test_mode]
set_case_analysis 0 [get_ports test_mode]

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
