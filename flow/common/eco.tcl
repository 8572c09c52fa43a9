# ============================================================================
# eco.tcl : timing repair on the routed database with extracted wires
# ============================================================================
#
# usage: ECO_SETTINGS=settings.tcl ECO_DONT_USE=dont_use.txt ECO_DB=routed.odb
#        ECO_SDC=level.sdc ECO_MODE=func ECO_DIR=folder openroad -exit eco.tcl

foreach name {ECO_SETTINGS ECO_DONT_USE ECO_DB ECO_SDC ECO_MODE ECO_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
source $::env(ECO_SETTINGS)
set started [clock seconds]

# ---------------------------------------------------------------- design
# ECO_CORNERS may name one corner. With both loaded, a generated clock takes
# the slow corner's source latency at the fast one too, which put the
# register domain's tree of mode capture 250 ps late at FF (run R051).
set ::eco_corners {slow fast}
if {[info exists ::env(ECO_CORNERS)] && $::env(ECO_CORNERS) ne ""} {
    set ::eco_corners $::env(ECO_CORNERS)
}
define_corners {*}$::eco_corners
foreach corner $::eco_corners {
    set names [dict get {slow SLOW_LIB_FILES fast FAST_LIB_FILES} $corner]
    foreach path $setting($names) {
        read_liberty -corner $corner $path
    }
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set ::SIGNOFF_MODE $::env(ECO_MODE)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $setting(PLATFORM_DIR)/setRC.tcl
set_dont_use [string trim [read [open $::env(ECO_DONT_USE)]]]

# ---------------------------------------------------------------- figures
# Both corners share the kit's one set of extraction rules
define_process_corner -ext_model_index 0 X

# Extraction rewrites every routed wire in its own order and drops the
# detailed router's patches, after which the router reads hundreds of
# thousands of violations (run R010). Each wire is therefore kept as its
# net's global wire and put back afterwards. The timer keeps the SPEF, and
# the database is written without parasitics, as the flow's stages write it.
proc extract_wires {spef} {
    foreach net [$::block getNets] {
        if {[$net getWire] ne "NULL"} {
            [odb::dbWire_create $net 1] append [$net getWire]
        }
    }
    extract_parasitics -ext_model_file $::setting(RCX_RULES)
    foreach net [$::block getNets] {
        set kept [$net getGlobalWire]
        if {$kept eq "NULL"} continue
        odb::dbWire_destroy [$net getWire]
        [odb::dbWire_create $net 0] append $kept
        odb::dbWire_destroy $kept
        $net setWireOrdered 0
        $net setWireAltered 1
    }
    write_spef $spef
    foreach corner $::eco_corners {
        read_spef -corner $corner $spef
    }
    $::block destroyParasitics [$::block getNets]
}

proc report_figures {label} {
    foreach corner $::eco_corners {
        set setup [get_property [lindex [find_timing_paths -path_delay max -corner $corner -sort_by_slack] 0] slack]
        set hold  [get_property [lindex [find_timing_paths -path_delay min -corner $corner -sort_by_slack] 0] slack]
        puts [format "eco %-8s %-5s setup %8.1f ps  hold %8.1f ps" $label $corner $setup $hold]
    }
    set tns [sta::format_time [sta::total_negative_slack_cmd max] 1]
    puts [format "eco %-8s tns   %8s ps" $label $tns]
    report_check_types -max_slew -max_capacitance -violators -format end
}

extract_wires [file join $::env(ECO_DIR) before.spef]
report_figures before

# ---------------------------------------------------------------- repair
# Fill leaves no free site, so it is taken out for the new cells and put
# back after routing. The signature of every net (its pins, their cells,
# places and masters) is kept to find the nets that the repair touched.
remove_fillers

proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                              [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures $block]

# The global router takes its routes from the guides kept in the database
# and reroutes only the nets that the repair changes.
set layers $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock $setting(MIN_CLK_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER)
global_route -start_incremental

# The flow times the chains' inputs against clk_core and sign-off times them
# against clk_scan, so in shift their hold is repaired here alone. Two legal
# builds of the top read 4.2 and -1.1 ps at FF in shift at the same slice
# chain input (runs R039 and R044). Every net outside the chain inputs'
# cones is left untouched, since the shift pass cannot see setup in func.
proc chain_input_nets {block} {
    set nets {}
    set pending {}
    foreach bterm [$block getBTerms] {
        if {[string match {scan_in*} [$bterm getName]]} {
            lappend pending [$bterm getNet]
        }
    }
    while {[llength $pending] > 0} {
        set net [lindex $pending 0]
        set pending [lrange $pending 1 end]
        if {$net eq "NULL" || [dict exists $nets [$net getName]]} continue
        dict set nets [$net getName] $net
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set cell [get_lib_cells -quiet */[[$inst getMaster] getName]]
            if {$cell eq ""} continue
            if {![get_property [lindex $cell 0] is_buffer] && ![get_property [lindex $cell 0] is_inverter]} continue
            foreach output [$inst getITerms] {
                if {[$output isOutputSignal]} { lappend pending [$output getNet] }
            }
        }
    }
    return $nets
}

# In capture both trees take clk_scan, and the flow times neither the paths
# between the two domains nor their hold. The pass repairs the hold of
# those paths alone, with every other net held.
proc crossing_nets {margin} {
    set register_domain [dict create]
    foreach register [all_registers -clock clk_scan_reg] {
        dict set register_domain [get_full_name $register] $register
    }
    set core_domain {}
    foreach register [all_registers -clock clk_scan] {
        if {![dict exists $register_domain [get_full_name $register]]} {
            lappend core_domain $register
        }
    }
    set register_domain [dict values $register_domain]
    set nets [dict create]
    set count 0
    foreach {from to} [list $register_domain $core_domain $core_domain $register_domain] {
        foreach path [find_timing_paths -path_delay min -from $from -to $to -slack_max $margin \
                          -group_path_count 100000 -endpoint_path_count 1] {
            incr count
            foreach point [get_property $path points] {
                set net [get_nets -quiet -of_objects [get_property $point pin]]
                if {$net ne ""} {
                    dict set nets [get_full_name $net] 1
                }
            }
        }
    }
    puts "eco: $count paths between the domains under $margin ps of hold"
    return $nets
}

if {$::SIGNOFF_MODE eq "capture"} {
    set crossing [crossing_nets $setting(ECO_CAPTURE_HOLD_MARGIN)]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        if {[dict exists $crossing [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "eco: [dict size $crossing] crossing nets free, [llength $held] nets held"
    if {[dict size $crossing] > 0} {
        repair_timing -hold -hold_margin $setting(ECO_CAPTURE_HOLD_MARGIN)
    }
    foreach net $held {
        $net setDoNotTouch 0
    }
} elseif {$::SIGNOFF_MODE eq "shift"} {
    set chain_nets [chain_input_nets $block]
    set held {}
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND} || [$net isDoNotTouch]} continue
        if {[dict exists $chain_nets [$net getName]]} continue
        $net setDoNotTouch 1
        lappend held $net
    }
    puts "eco: [dict size $chain_nets] chain input nets free, [llength $held] nets held"
    repair_timing -hold -hold_margin $setting(ECO_SHIFT_HOLD_MARGIN)
    foreach net $held {
        $net setDoNotTouch 0
    }
} else {
    repair_design -slew_margin $setting(ECO_SLEW_MARGIN) -cap_margin $setting(ECO_CAP_MARGIN)
    repair_timing -setup -setup_margin $setting(ECO_SETUP_MARGIN) -skip_pin_swap
    repair_timing -hold -setup_margin $setting(ECO_SETUP_MARGIN) -hold_margin $setting(ECO_HOLD_MARGIN)
}
report_figures repaired

# Repair judges a wire by its Steiner length, so a load at the end of a
# routed detour can still read over the slew limit on the extraction (an
# 80 um connection routed as 38 fF, 334 ps at its flop). Each such load
# gets a buffer halfway along its net, and both halves are routed again.
proc slew_violators {} {
    sta::redirect_string_begin
    report_check_types -max_slew -violators -format end
    set text [sta::redirect_string_end]
    set pins {}
    foreach line [split $text "\n"] {
        if {[regexp {^(\S+/\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+\s+\(VIOLATED\)} $line -> name]} {
            lappend pins $name
        }
    }
    return [lsort -unique $pins]
}

set buffer_master [[ord::get_db] findMaster BUFx4_ASAP7_75t_R]
set split 0
foreach name [slew_violators] {
    set pin [get_pins -quiet [string map {[ \\[ ] \\]} $name]]
    if {[llength $pin] != 1} {
        error "eco: the slew violator $name is not one pin"
    }
    set load [sta::sta_to_db_pin $pin]
    if {$load eq "NULL" || ![$load isInputSignal]} continue
    set net [$load getNet]
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { set driver $iterm }
    }
    if {$driver eq ""} continue
    lassign [[$driver getInst] getLocation] x0 y0
    lassign [[$load getInst] getLocation] x1 y1
    set buffer [odb::dbInst_create $block $buffer_master eco_slew_buffer_$split]
    set half [odb::dbNet_create $block eco_slew_net_$split]
    $load disconnect
    $load connect $half
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $half
    $buffer setLocation [expr {($x0 + $x1) / 2}] [expr {($y0 + $y1) / 2}]
    $buffer setPlacementStatus PLACED
    puts "eco: $name split at a buffer halfway from [[$driver getInst] getName]"
    incr split
}
puts "eco: $split loads split for slew"

# ---------------------------------------------------------------- placement
detailed_placement
check_placement
global_connect
global_route -end_incremental

# A touched net loses its old wire, which may end on a pin that has moved
# or now belongs to another net. Every other net keeps its wire.
set touched 0
dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route"

# ---------------------------------------------------------------- routing
# The router can stop on a pin of an untouched net that the new cells left
# without an access point (DRT-1231, runs R027 and R048). That pin's cell
# then loses the wires of all its nets, and the route starts again.
proc route_with_retries {route_args} {
    for {set attempt 1} {$attempt <= 4} {incr attempt} {
        utl::teeStringBegin
        set failed [catch {detailed_route {*}$route_args} message]
        set text [utl::teeStringEnd]
        if {!$failed} {
            return
        }
        if {![regexp {DRT-1231\] Pin (\S+) does not have access point} $text -> name]} {
            error $message
        }
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
            error "eco: the pin $name without access point is not one pin"
        }
        set inst [[sta::sta_to_db_pin $pin] getInst]
        set cleared 0
        foreach iterm [$inst getITerms] {
            set net [$iterm getNet]
            if {$net eq "NULL" || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
            odb::dbWire_destroy [$net getWire]
            incr cleared
        }
        puts "eco: route attempt $attempt stopped at $name, $cleared nets of [$inst getName] cleared"
    }
    error "eco: the route stopped on pins without access point four times"
}

set route_args [list -droute_end_iter 64 -verbose 1 \
                    -output_drc [file join $::env(ECO_DIR) route_drc.rpt]]
route_with_retries $route_args
if {[repair_antennas]} {
    route_with_retries $route_args
}
check_antennas
set violations [drt::detailed_route_num_drvs]
puts "eco: $violations router violations"
if {$violations > 0 || ![design_is_routed]} {
    error "eco: the route is not clean, see route_drc.rpt"
}

filler_placement $setting(FILL_CELLS)
global_connect
check_placement

# ---------------------------------------------------------------- results
# The database comes last, so that it exists only when every step passed
set physical_only {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        if {[get_lib_cells -quiet */[$master getName]] eq ""} {
            lappend physical_only [$master getName]
        }
    }
}
write_verilog -remove_cells $physical_only [file join $::env(ECO_DIR) eco.v]

extract_wires [file join $::env(ECO_DIR) after.spef]
report_figures after

write_db [file join $::env(ECO_DIR) eco.odb]
puts "eco: done in [expr {([clock seconds] - $started) / 60}] min"
