# ============================================================================
# flat_timing.tcl : top and slices timed flat in one session
# ============================================================================
#
# usage: FLAT_SETTINGS=settings.tcl FLAT_CORNER=slow|fast FLAT_MODE=func|shift|capture
#        FLAT_TOP=DIR FLAT_SLICE=DIR [FLAT_SDC=ha_top.sdc] sta -no_init -exit flat_timing.tcl
#
# FLAT_TOP and FLAT_SLICE are the sign-off output folders of the two levels,
# which hold layout/final.v and parasitics/CORNER.spef.

proc fail {message} {
    puts "FLAT FAIL $message"
    exit 1
}

foreach name {FLAT_SETTINGS FLAT_CORNER FLAT_MODE FLAT_TOP FLAT_SLICE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setup: $name is not set"
    }
}
set corner $::env(FLAT_CORNER)
set mode   $::env(FLAT_MODE)
set sdc    [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/ha_top.sdc"}]
source $::env(FLAT_SETTINGS)

# Sign-off names its extracted corners SS and FF
switch -- $corner {
    slow    { set libraries $setting(SLOW_LIB_FILES); set extracted SS }
    fast    { set libraries $setting(FAST_LIB_FILES); set extracted FF }
    default { fail "setup: unknown corner $corner" }
}

set top_netlist   [file join $::env(FLAT_TOP) layout final.v]
set slice_netlist [file join $::env(FLAT_SLICE) layout final.v]
set top_spef      [file join $::env(FLAT_TOP) parasitics $extracted.spef]
set slice_spef    [file join $::env(FLAT_SLICE) parasitics $extracted.spef]
foreach path [list $sdc $top_netlist $slice_netlist $top_spef $slice_spef {*}$libraries] {
    if {![file readable $path]} {
        fail "setup: $path is missing"
    }
}

# ---------------------------------------------------------------- design
foreach path $libraries {
    read_liberty $path
}
read_verilog $slice_netlist
read_verilog $top_netlist
if {![link_design ha_top]} {
    fail "setup: ha_top does not link"
}

# ---------------------------------------------------------------- parasitics
# Each slice instance gets the slice's own extraction.
read_spef $top_spef
set slices [get_cells -filter "ref_name == ha_slice" *]
if {[llength $slices] != 8} {
    fail "setup: [llength $slices] slice instances found, 8 expected"
}
foreach slice $slices {
    read_spef -path [get_full_name $slice] $slice_spef
}
report_parasitic_annotation

# ---------------------------------------------------------------- constraints
# The top's port budgets count from the mean clock arrival at its own
# registers, because the top's sign-off times each slice as a block. The
# slices' clock inputs are cut while the constraints measure that arrival,
# or the slices' registers would move it by about 70 ps.
set slice_clock_inputs {}
foreach slice $slices {
    lappend slice_clock_inputs {*}[get_pins -of_objects [get_nets [get_full_name $slice]/clk]]
}
if {[llength $slice_clock_inputs] < [llength $slices]} {
    fail "setup: the slices' clock nets were not found"
}
set_disable_timing $slice_clock_inputs
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
read_sdc $sdc
unset_disable_timing $slice_clock_inputs
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- checks
report_checks -path_delay max -format end -group_count 5
report_checks -path_delay min -format end -group_count 5
report_checks -path_delay max -fields {slew cap fanout} -digits 1
report_checks -path_delay min -fields {slew cap fanout} -digits 1
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold  [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns   [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
if {![string is double -strict $setup] || ![string is double -strict $hold] \
        || abs($setup) > 1e6 || abs($hold) > 1e6} {
    fail "$mode $corner: no constrained path was timed"
}

set line [format "%s %s setup %.1f ps, TNS %.1f ps, hold %.1f ps" \
              $mode $corner $setup $tns $hold]
if {$setup < 0 || $hold < 0} {
    fail $line
}
puts "FLAT PASS $line"
