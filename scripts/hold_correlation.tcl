# ============================================================================
# hold_correlation.tcl : endpoint hold slack by estimate or extraction
# ============================================================================
#
# usage: CORRELATE_SETTINGS=settings.tcl CORRELATE_DB=stage.odb
#        CORRELATE_WIRES=placement|global_route|extracted CORRELATE_CSV=out.csv
#        [CORRELATE_CORNER=fast] [CORRELATE_CLOCK_RC="R C"]
#        openroad -no_init -exit hold_correlation.tcl
#
# Writes the hold slack of every timed endpoint in mode flow, one corner
# loaded, so that two runs on the same netlist can be compared.

proc fail {message} {
    puts "CORRELATE FAIL $message"
    exit 1
}

foreach name {CORRELATE_SETTINGS CORRELATE_DB CORRELATE_WIRES CORRELATE_CSV} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setup: $name is not set"
    }
}
source $::env(CORRELATE_SETTINGS)
set corner [expr {[info exists ::env(CORRELATE_CORNER)] ? $::env(CORRELATE_CORNER) : "fast"}]
set libraries $setting([expr {$corner eq "slow" ? "SLOW_LIB_FILES" : "FAST_LIB_FILES"}])

foreach path $libraries {
    read_liberty $path
}
read_db $::env(CORRELATE_DB)
set block [ord::get_db_block]
# Port budgets count from the built tree, as in the flow after the tree
set ::clock_tree_built 1
read_sdc constraints/ha_top.sdc
source flow/ha_top/layer_rc.tcl
if {[info exists ::env(CORRELATE_CLOCK_RC)] && $::env(CORRELATE_CLOCK_RC) ne ""} {
    lassign $::env(CORRELATE_CLOCK_RC) clock_r clock_c
    set_wire_rc -clock -resistance $clock_r -capacitance $clock_c
}
set_propagated_clock [all_clocks]

switch -- $::env(CORRELATE_WIRES) {
    placement {
        estimate_parasitics -placement
    }
    global_route {
        if {![grt::have_routes]} {
            fail "setup: $::env(CORRELATE_DB) holds no global routes"
        }
        estimate_parasitics -global_routing
    }
    extracted {
        define_process_corner -ext_model_index 0 X
        extract_parasitics -ext_model_file $setting(RCX_RULES)
        set spef [file rootname $::env(CORRELATE_CSV)].spef
        write_spef $spef
        read_spef $spef
    }
    default {
        fail "setup: unknown wires $::env(CORRELATE_WIRES)"
    }
}

# ---------------------------------------------------------------- endpoints
# The data inputs of registers and slices, and the outputs. A clock pin's
# slack is that of the paths that start there, so clock pins are left out.
set pins {}
foreach pin [get_pins -of_objects [all_registers] -filter "direction == input"] {
    if {![get_property $pin is_register_clock]} {
        lappend pins $pin
    }
}
lappend pins {*}[all_outputs]
set channel [open $::env(CORRELATE_CSV) w]
puts $channel "endpoint,hold_slack_ps"
set count 0
foreach pin $pins {
    set slack [get_property $pin slack_min]
    if {$slack eq "" || ![string is double -strict $slack] || abs($slack) > 1e6} {
        continue
    }
    puts $channel "[get_full_name $pin],[format %.2f $slack]"
    incr count
}
close $channel
puts "CORRELATE $count endpoints written to $::env(CORRELATE_CSV) ($::env(CORRELATE_WIRES), $corner)"
