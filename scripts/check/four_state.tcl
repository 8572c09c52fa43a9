# ============================================================================
# four_state.tcl : four-state reset simulation of the netlists
# ============================================================================

set here    [file dirname [file normalize [info script]]]
set project [file dirname [file dirname $here]]

proc fail {message} {
    puts "FOUR STATE FAIL: $message"
    exit 1
}

source [file join $here sim_steps.tcl]

# ---------------------------------------------------------------- inputs
foreach name {FOUR_STATE_LEVELS FOUR_STATE_SLICE_NETLIST FOUR_STATE_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set levels $::env(FOUR_STATE_LEVELS)
if {[llength $levels] == 0} {
    fail "no level given"
}
foreach level $levels {
    if {$level ni {slice top}} {
        fail "level '$level' is not slice or top"
    }
}

set netlists [list $::env(FOUR_STATE_SLICE_NETLIST)]
if {"top" in $levels} {
    if {![info exists ::env(FOUR_STATE_TOP_NETLIST)]} {
        fail "FOUR_STATE_TOP_NETLIST is not set"
    }
    lappend netlists $::env(FOUR_STATE_TOP_NETLIST)
}
foreach netlist $netlists {
    if {![file isfile $netlist]} {
        fail "no netlist $netlist"
    }
}

foreach tool {yosys iverilog vvp make timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}

set work $::env(FOUR_STATE_DIR)
file delete -force $work
file mkdir $work

# ---------------------------------------------------------------- cell models
set status [catch {exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$project/flow/ha_slice/config.mk WORK_HOME=$work/orfs \
                        print-SLOW_LIB_FILES 2>@1} print]
if {$status || ![regexp -line {^SLOW_LIB_FILES: *(.+)$} $print -> libraries]} {
    fail "no Liberty list from the slice configuration"
}

set ::env(CELLS_LIBS) $libraries
set ::env(CELLS_OUT)  $work/cells.v
run "cell models" $work/cells.log 300 yosys -q -c $here/scan_shift.cells.tcl

# ---------------------------------------------------------------- levels
# The top links the slice netlist under its eight instances
set results {}
foreach level $levels {
    set sources [list $work/cells.v $project/rtl/models/fakeregfile_64x64.sv $::env(FOUR_STATE_SLICE_NETLIST)]
    if {$level eq "top"} {
        lappend sources $::env(FOUR_STATE_TOP_NETLIST)
    }
    lappend sources $here/four_state.sv

    run "$level build" $work/$level.build.log 900 \
        iverilog -g2012 -o $work/$level.vvp -s four_state_$level {*}$sources
    run "$level simulation" $work/$level.log 900 vvp -n $work/$level.vvp

    set result ""
    set channel [open $work/$level.log]
    while {[gets $channel line] >= 0} {
        if {[string match "four_state *" $line]} {
            puts $line
        }
        if {[regexp "^FOUR STATE $level (PASS|FAIL)" $line]} {
            set result $line
        }
    }
    close $channel

    if {$result eq ""} {
        fail "the $level bench printed no result ($work/$level.log)"
    }
    puts $result
    if {![string match "FOUR STATE $level PASS*" $result]} {
        fail "$level: [regsub {^FOUR STATE \S+ FAIL: } $result {}]"
    }
    lappend results $level
}

puts "FOUR STATE PASS: [join $results {, }]"
