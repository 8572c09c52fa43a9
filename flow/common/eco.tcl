# ============================================================================
# eco.tcl : repair on the routed database with extracted wires
# ============================================================================
#
# usage: ECO_SETTINGS=settings.tcl ECO_DONT_USE=dont_use.txt ECO_DB=in.odb
#        ECO_SDC=level.sdc ECO_OUT=out.odb ECO_SPEF=scratch.spef
#        openroad -exit eco.tcl

foreach name {ECO_SETTINGS ECO_DONT_USE ECO_DB ECO_SDC ECO_OUT ECO_SPEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "eco: $name is not set"
    }
}
source $::env(ECO_SETTINGS)

# ---------------------------------------------------------------- design
define_corners slow fast
foreach path $setting(SLOW_LIB_FILES) {
    read_liberty -corner slow $path
}
foreach path $setting(FAST_LIB_FILES) {
    read_liberty -corner fast $path
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
source $setting(PLATFORM_DIR)/setRC.tcl
set_dont_use [string trim [read [open $::env(ECO_DONT_USE)]]]

set layers $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER)
set_routing_layers -signal $layers -clock $layers
set_global_routing_layer_adjustment $layers 0.25

# Both corners share the kit's one set of extraction rules
define_process_corner -ext_model_index 0 X
proc extract_wires {} {
    extract_parasitics -ext_model_file $::setting(RCX_RULES)
    write_spef $::env(ECO_SPEF)
    read_spef -corner slow $::env(ECO_SPEF)
    read_spef -corner fast $::env(ECO_SPEF)
}

proc report_state {label} {
    puts "eco $label:"
    report_worst_slack -max -digits 1
    report_worst_slack -min -digits 1
    report_tns -digits 1
    report_check_types -max_slew -max_capacitance -violators -format end
}

# A net's pins and their instances' places, to find what the edits touched
proc net_shapes {block} {
    set shapes [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                              [$inst getOrient] [[$inst getMaster] getName]]
        }
        dict set shapes [$net getName] [lsort $pins]
    }
    return $shapes
}

extract_wires
report_state before

# ---------------------------------------------------------------- edits
remove_fillers
set before [net_shapes $block]

# A register file's clock pin and its wire load an ICGx1 beyond the kit's
# 320 ps slew limit, so the gates in front of the register files are doubled.
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![regexp {^ICGx1_ASAP7_75t_(R|L)$} $master -> flavour]} continue
    set gated [[$inst findITerm GCLK] getNet]
    set macro_loads 0
    foreach iterm [$gated getITerms] {
        if {[[$iterm getInst] isBlock]} { incr macro_loads }
    }
    if {$macro_loads} {
        replace_cell [$inst getName] ICGx2_ASAP7_75t_$flavour
        puts "eco: [$inst getName] doubled for its register file clock"
    }
}

# Every switching port needs a buffer of its own. The scan outputs were
# joined to their last flops after the port buffers were placed, so each
# gets one beside its pin.
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
foreach bterm [$block getBTerms] {
    if {![string match scan_out* [$bterm getName]]} continue
    set net [$bterm getNet]
    set index [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $buffer_master eco_${index}_buffer]
    set port_net [odb::dbNet_create $block eco_${index}_net]
    $bterm disconnect
    $bterm connect $port_net
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port_net
    set pin_box [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin_box xMin], [$core xMin]), [$core xMax] - [$buffer_master getWidth])}]
    set y [expr {min(max([$pin_box yMin], [$core yMin]), [$core yMax] - [$buffer_master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# The resizer judges its moves with wires estimated from placement, which
# read about 40 ps of setup and 15% of slew better than the extracted wires
# did on the slice, so it gets margins that cover the difference. A fresh
# global route of the whole slice is avoided: its trees failed the resizer
# (RSZ-0074), and its new guides sent the router over every net.
global_route -start_incremental
estimate_parasitics -placement
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -setup_margin 50 -skip_pin_swap
repair_timing -hold -hold_margin 10

# ---------------------------------------------------------------- legal places and wires
detailed_placement
check_placement
global_connect

set after [net_shapes $block]
set touched 0
dict for {name pins} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "eco: $touched nets to route again"

global_route -end_incremental
detailed_route -droute_end_iter 64 -verbose 1
filler_placement $setting(FILL_CELLS)
global_connect

extract_wires
report_state after
write_db $::env(ECO_OUT)
