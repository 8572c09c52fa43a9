# ============================================================================
# scan_shift.tcl : scan shift simulation of a slice or top database
# ============================================================================

set here    [file dirname [file normalize [info script]]]
set project [file dirname [file dirname $here]]

proc fail {message} {
    puts "SCAN SHIFT FAIL: $message"
    exit 1
}

source [file join $here sim_steps.tcl]

# ---------------------------------------------------------------- inputs
foreach name {SCAN_LEVEL SCAN_SLICE_DB SCAN_DIR FLOW_HOME} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "$name is not set"
    }
}
set level $::env(SCAN_LEVEL)
if {$level ni {slice top}} {
    fail "SCAN_LEVEL is '$level', not slice or top"
}

set databases [dict create slice $::env(SCAN_SLICE_DB)]
if {$level eq "top"} {
    if {![info exists ::env(SCAN_TOP_DB)]} {
        fail "SCAN_TOP_DB is not set"
    }
    dict set databases top $::env(SCAN_TOP_DB)
}
dict for {name database} $databases {
    if {![file isfile $database]} {
        fail "no $name database $database"
    }
}

foreach tool {openroad yosys verilator make timeout} {
    if {[auto_execok $tool] eq ""} {
        fail "$tool is not on PATH"
    }
}

set work $::env(SCAN_DIR)/$level
file delete -force $work
file mkdir $work

# ---------------------------------------------------------------- cell models
# The kit's Liberty as the slice flow reads it at the slow corner
set status [catch {exec make --no-print-directory -f $::env(FLOW_HOME)/Makefile \
                        DESIGN_CONFIG=$project/flow/ha_slice/config.mk WORK_HOME=$work/orfs \
                        print-SLOW_LIB_FILES 2>@1} print]
if {$status || ![regexp -line {^SLOW_LIB_FILES: *(.+)$} $print -> libraries]} {
    fail "no Liberty list from the slice configuration"
}

set ::env(CELLS_LIBS) $libraries
set ::env(CELLS_OUT)  $work/cells.v
run "cell models" $work/cells.log 300 yosys -q -c $here/scan_shift.cells.tcl

# ---------------------------------------------------------------- netlists
set flops [dict create]
dict for {name database} $databases {
    set ::env(NETLIST_DB)  $database
    set ::env(NETLIST_OUT) $work/$name.v
    run "netlist of $database" $work/$name.netlist.log 600 \
        openroad -no_init -no_splash -threads 2 -exit $here/scan_shift.netlist.tcl
    set channel [open $work/$name.netlist.log]
    set log [read $channel]
    close $channel
    if {![regexp {netlist: (\S+) has (\d+) scan flops} $log -> module count]} {
        fail "no scan flop count for $database"
    }
    if {$module ne "ha_$name"} {
        fail "$database holds $module, not ha_$name"
    }
    if {$count == 0} {
        fail "$database has no scan flops"
    }
    dict set flops $name $count
    puts "$name: $count scan flops in $database"
}
set top_flops [expr {$level eq "top" ? [dict get $flops top] : 0}]

# ---------------------------------------------------------------- bench
# A chain never holds more flops than its partition, so the shift runs that
# long plus the bench's comparison window.
set longest [tcl::mathfunc::max [dict get $flops slice] $top_flops]
set sources [list $work/cells.v $project/rtl/models/fakeregfile_64x64.sv $work/slice.v]
set defines {}
if {$level eq "top"} {
    lappend sources $work/top.v
    lappend defines -DTOP_LEVEL
}
lappend sources $here/scan_shift.sv

# The data-flow optimizer is off and the C++ is compiled at -O0, which cut
# the top's build from 13 to 5 minutes. The shift itself takes a second.
run "bench build" $work/build.log 1500 \
    verilator --binary --timing -j 3 -fno-dfg --timescale 1ns/1ps -Wno-fatal -Wno-lint -Wno-style \
    -MAKEFLAGS "OPT_FAST=-O0 OPT_SLOW=-O0 OPT_GLOBAL=-O0" \
    --x-initial unique --top-module scan_shift_bench -Mdir $work/obj -o bench \
    -GSLICE_FLOPS=[dict get $flops slice] -GTOP_FLOPS=$top_flops -GCYCLES=[expr {$longest + 300}] \
    {*}$defines {*}$sources

# ---------------------------------------------------------------- shift
run "shift simulation" $work/shift.log 900 $work/obj/bench

set result ""
set channel [open $work/shift.log]
while {[gets $channel line] >= 0} {
    if {[regexp {^(chain |scan_shift: )} $line]} {
        puts $line
    }
    if {[regexp {^SCAN SHIFT (PASS|FAIL)} $line]} {
        set result $line
    }
}
close $channel

if {$result eq ""} {
    fail "the bench printed no result ($work/shift.log)"
}
puts $result
exit [expr {![string match "SCAN SHIFT PASS*" $result]}]
