# ============================================================================
# hold_attribution.tcl : top hold buffers by stage, path class and clock
# ============================================================================
#
# usage: HOLD_SETTINGS=settings.tcl HOLD_CORNER=slow|fast HOLD_DB=stage.odb
#        HOLD_STAGES="cts=4_cts.odb grt=5_1_grt.odb ..." [HOLD_SDC=ha_top.sdc]
#        [HOLD_RC=layer_rc.tcl] [HOLD_CLOCK_RC="R C"] [HOLD_VIEWS=folder]
#        openroad -no_init -exit hold_attribution.tcl
#
# One corner is loaded, as sign-off loads one. HOLD_DB is timed with the
# wires the flow's repair saw at that stage: placement estimates before
# global route, the router's guides after it.

proc fail {message} {
    puts "HOLD FAIL $message"
    exit 1
}

foreach name {HOLD_SETTINGS HOLD_CORNER HOLD_DB HOLD_STAGES} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setup: $name is not set"
    }
}
source $::env(HOLD_SETTINGS)
set corner $::env(HOLD_CORNER)
switch -- $corner {
    slow    { set libraries $setting(SLOW_LIB_FILES); set view_corner slow }
    fast    { set libraries $setting(FAST_LIB_FILES); set view_corner fast }
    default { fail "setup: unknown corner $corner" }
}
set sdc [expr {[info exists ::env(HOLD_SDC)] ? $::env(HOLD_SDC) : "constraints/ha_top.sdc"}]
set rc  [expr {[info exists ::env(HOLD_RC)] ? $::env(HOLD_RC) : "flow/ha_top/layer_rc.tcl"}]

# ---------------------------------------------------------------- hold buffers by stage
# The repair names every hold buffer hold<N>, and a name is never reused, so
# the first stage database that holds a name is the stage that inserted it.
proc hold_buffer_names {path} {
    set db [odb::dbDatabase_create]
    odb::read_db $db $path
    set names {}
    foreach inst [[[$db getChip] getBlock] getInsts] {
        set name [$inst getName]
        if {[string match hold* $name]} {
            lappend names $name
        }
    }
    odb::dbDatabase_destroy $db
    return $names
}

set stage_names {}
array set first_stage {}
foreach entry $::env(HOLD_STAGES) {
    lassign [split $entry =] stage path
    if {![file readable $path]} {
        fail "setup: $path is missing"
    }
    lappend stage_names $stage
    set present($stage) [hold_buffer_names $path]
    set added 0
    foreach name $present($stage) {
        if {![info exists first_stage($name)]} {
            set first_stage($name) $stage
            incr added
        }
    }
    puts [format "HOLD stage %-10s %6d hold buffers, %6d first seen here" $stage [llength $present($stage)] $added]
}

# ---------------------------------------------------------------- design
foreach path $libraries {
    read_liberty $path
}
read_db $::env(HOLD_DB)
set block [ord::get_db_block]
# Port budgets count from the built tree, as in the flow after the tree
set ::clock_tree_built 1
read_sdc $sdc
source $rc
if {[info exists ::env(HOLD_CLOCK_RC)] && $::env(HOLD_CLOCK_RC) ne ""} {
    lassign $::env(HOLD_CLOCK_RC) clock_r clock_c
    set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
}
set_propagated_clock [all_clocks]
if {[grt::have_routes]} {
    estimate_parasitics -global_routing
    set wires "global route"
} else {
    estimate_parasitics -placement
    set wires "placement"
}
puts "HOLD design $::env(HOLD_DB) corner $corner wires $wires"

# The timing graph exists only once something has been timed
report_worst_slack -min

# ---------------------------------------------------------------- path classes
# A pin is a slice pin, a register pin, a port or other logic.
proc pin_kind {pin} {
    if {[get_property $pin is_port]} {
        return port
    }
    set cell [get_cells -of_objects $pin]
    if {[get_property $cell ref_name] eq "ha_slice"} {
        return slice
    }
    if {[[[sta::sta_to_db_inst $cell] getMaster] isSequential]} {
        return register
    }
    return logic
}

proc unit_of {pin} {
    set name [get_full_name $pin]
    if {[regexp {^(u_[a-z_]+)} $name -> unit]} {
        return $unit
    }
    return top
}

proc path_class {start end} {
    set start_kind [pin_kind $start]
    set end_kind   [pin_kind $end]
    set start_name [get_full_name $start]
    set end_name   [get_full_name $end]
    if {$start_name eq "scan_en"} {
        return "scan enable"
    }
    if {[string match */SI $end_name]} {
        return "scan chain, flop to flop"
    }
    if {[string match scan_* $start_name] || [string match scan_* $end_name]
        || [string match */scan_in* $end_name]} {
        return "scan chain, ports and slices"
    }
    if {$start_kind eq "port" || $end_kind eq "port"} {
        return port
    }
    return "$start_kind to $end_kind"
}

# HOLD_CLASSES=0 leaves the classes out, for the clock figures alone
set hold_insts [get_cells -quiet hold*]
if {[info exists ::env(HOLD_CLASSES)] && !$::env(HOLD_CLASSES)} {
    set hold_insts {}
}
array set class_count {}
array set class_ends {}
foreach inst $hold_insts {
    set name [get_full_name $inst]
    set output [get_pins $name/Y]
    set paths [find_timing_paths -path_delay min -through $output -group_path_count 1]
    if {![llength $paths]} {
        set class unconstrained
    } else {
        set path [lindex $paths 0]
        set start [get_property $path startpoint]
        set end   [get_property $path endpoint]
        set class [path_class $start $end]
        lappend class_ends($class) [list $start $end]
    }
    set stage [expr {[info exists first_stage($name)] ? $first_stage($name) : "other"}]
    if {![info exists class_count($class|$stage)]} {
        set class_count($class|$stage) 0
    }
    incr class_count($class|$stage)
}

set classes [lsort -unique [lmap key [array names class_count] {lindex [split $key |] 0}]]
puts [format "HOLD class %-28s %s" class "[join $stage_names { }] total"]
set largest ""
set largest_total 0
foreach class $classes {
    set row {}
    set total 0
    foreach stage [concat $stage_names other] {
        set count [expr {[info exists class_count($class|$stage)] ? $class_count($class|$stage) : 0}]
        if {$stage ne "other" || $count} {
            lappend row $count
        }
        incr total $count
    }
    puts [format "HOLD class %-28s %s %d" $class $row $total]
    if {$total > $largest_total && $class ni {unconstrained}} {
        set largest $class
        set largest_total $total
    }
}
puts "HOLD largest class: $largest ($largest_total buffers)"

# ---------------------------------------------------------------- clock paths
# Walks from a clock pin back to the clock port, and splits the arrival into
# cell delay (input to output of one cell) and wire delay (driver to load).
proc clock_split {pin} {
    set cell_delay 0.0
    set wire_delay 0.0
    set levels 0
    set current $pin
    while {![get_property $current is_port]} {
        set arrival [get_property $current arrival_max_rise]
        set net [get_nets -quiet -of_objects $current]
        if {$net eq ""} {
            break
        }
        set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
        if {$driver eq ""} {
            # The clock port carries no source latency
            set wire_delay [expr {$wire_delay + $arrival}]
            break
        }
        set wire_delay [expr {$wire_delay + $arrival - [get_property $driver arrival_max_rise]}]
        set cell [get_cells -of_objects $driver]
        set best ""
        foreach input [get_pins -of_objects $cell -filter "direction == input"] {
            if {[llength [get_property $input clocks]]} {
                set input_arrival [get_property $input arrival_max_rise]
                if {$best eq "" || $input_arrival > $best_arrival} {
                    set best $input
                    set best_arrival $input_arrival
                }
            }
        }
        if {$best eq ""} {
            break
        }
        set cell_delay [expr {$cell_delay + [get_property $driver arrival_max_rise] - $best_arrival}]
        incr levels
        set current $best
    }
    return [list [get_property $pin arrival_min_rise] [get_property $pin arrival_max_rise] \
                 $cell_delay $wire_delay $levels]
}

# Internal clock latency of the slice view at this corner
set internal_min ""
set internal_max ""
if {[info exists ::env(HOLD_VIEWS)]} {
    set view [file join $::env(HOLD_VIEWS) ha_slice_$view_corner.lib]
    set kind ""
    foreach line [split [read [open $view]] "\n"] {
        if {[regexp {timing_type\s*:\s*"?(min|max)_clock_tree_path} $line -> found]} {
            set kind $found
        } elseif {$kind ne "" && [regexp {values\s*\(\s*"([-0-9.eE+]+)} $line -> value]} {
            if {[set internal_$kind] eq ""} {
                set internal_$kind $value
            }
            set kind ""
        }
    }
}
puts "HOLD view internal clock latency ($view_corner, rise): min $internal_min max $internal_max"

puts [format "HOLD clock %-24s %8s %8s %8s %8s %6s" pin min max cell wire levels]
foreach slice [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ha_slice" *] {get_full_name $cell}]] {
    lassign [clock_split [get_pins $slice/clk]] low high cell wire levels
    puts [format "HOLD clock %-24s %8.1f %8.1f %8.1f %8.1f %6d" $slice/clk $low $high $cell $wire $levels]
}

# Launching and capturing registers of the largest class, by unit
array set unit_pins {}
foreach pair [expr {$largest ne "" ? $class_ends($largest) : {}}] {
    foreach pin $pair {
        if {[pin_kind $pin] eq "register"} {
            set clock_pin [get_pins -quiet -of_objects [get_cells -of_objects $pin] -filter "is_clock"]
            if {$clock_pin ne ""} {
                set unit_pins([unit_of $pin]) [lsort -unique [concat \
                    [expr {[info exists unit_pins([unit_of $pin])] ? $unit_pins([unit_of $pin]) : {}}] \
                    [get_full_name $clock_pin]]]
            }
        }
    }
}
puts [format "HOLD registers %-12s %6s %8s %8s %8s %8s %8s" unit count min mean max cell wire]
foreach unit [lsort [array names unit_pins]] {
    set arrivals {}
    set cells {}
    set wires {}
    foreach name $unit_pins($unit) {
        lassign [clock_split [get_pins $name]] low high cell wire levels
        lappend arrivals $high
        lappend cells $cell
        lappend wires $wire
    }
    set count [llength $arrivals]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / $count}]
    puts [format "HOLD registers %-12s %6d %8.1f %8.1f %8.1f %8.1f %8.1f" $unit $count \
        [tcl::mathfunc::min {*}$arrivals] $mean [tcl::mathfunc::max {*}$arrivals] \
        [expr {[tcl::mathop::+ {*}$cells] / $count}] [expr {[tcl::mathop::+ {*}$wires] / $count}]]
}

# ---------------------------------------------------------------- view hold at slice inputs
# The worst hold path into each slice, with the view's hold time read from
# the report.
proc report_text {args} {
    sta::redirect_string_begin
    report_checks {*}$args
    return [sta::redirect_string_end]
}

puts [format "HOLD slice-input %-34s %-36s %8s %8s %8s %8s" endpoint startpoint launch capture "view hold" slack]
foreach slice [lsort -dictionary [lmap cell [get_cells -filter "ref_name == ha_slice" *] {get_full_name $cell}]] {
    set inputs {}
    foreach pin [get_pins -of_objects [get_cells $slice] -filter "direction == input"] {
        if {![string match */clk [get_full_name $pin]] && ![string match */scan_* [get_full_name $pin]]} {
            lappend inputs $pin
        }
    }
    set paths [find_timing_paths -path_delay min -to $inputs -group_path_count 1]
    if {![llength $paths]} {
        continue
    }
    set path [lindex $paths 0]
    set start [get_property $path startpoint]
    set end   [get_property $path endpoint]
    set slack [get_property $path slack]
    # A new search frees the path found above
    set text [report_text -path_delay min -from $start -to $end -format full_clock_expanded]
    set view_hold ""
    regexp {(-?[0-9.]+)\s+-?[0-9.]+\s+library hold time} $text -> view_hold
    set launch [get_property $start arrival_min_rise]
    set capture [get_property [get_pins $slice/clk] arrival_max_rise]
    puts [format "HOLD slice-input %-34s %-36s %8.1f %8.1f %8s %8.1f" [get_full_name $end] \
        [get_full_name $start] $launch $capture $view_hold $slack]
}
