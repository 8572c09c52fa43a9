# ============================================================================
# top_check.tcl : floorplan checks of the placed ha_top
# ============================================================================

# Run as: openroad -no_init -exit scripts/check/top_check.tcl, with TOP_DB
# naming the database. With TOP_CASE naming a script under tests/cases, that
# script first damages the design and the run passes only if exactly the check
# it names fails.

set check_dir    [file normalize [file dirname [info script]]]
set project_dir  [file dirname [file dirname $check_dir]]
set checks       {channels pin_order pin_sides orientation layers hold_buffers own_cells}
set failed       {}

# Records one verdict with its reason
proc verdict {check passed message} {
    global failed
    puts [format "%-4s  top_%-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $check $message]
    if {!$passed} {
        lappend failed $check
    }
}

if {![info exists ::env(TOP_DB)] || ![file exists $::env(TOP_DB)]} {
    puts "FAIL  top_check     no database (set TOP_DB)"
    exit 1
}
read_db $::env(TOP_DB)
set block [ord::get_db_block]
set units [$block getDbUnitsPerMicron]

set expected ""
if {[info exists ::env(TOP_CASE)] && $::env(TOP_CASE) ne ""} {
    source $::env(TOP_CASE)
    if {$expected ni $checks} {
        puts "FAIL  top_check     $::env(TOP_CASE) names no known check"
        exit 1
    }
    puts "case  [file tail $::env(TOP_CASE)] must fail top_$expected"
}

foreach check $checks {
    if {[catch {source [file join $check_dir top_$check.tcl]} message]} {
        verdict $check 0 "could not run: $message"
    }
}

if {$expected eq ""} {
    puts "[expr {[llength $checks] - [llength $failed]}] passed, [llength $failed] failed"
    exit [expr {[llength $failed] != 0}]
}
if {$failed eq [list $expected]} {
    puts "case  [file tail $::env(TOP_CASE)] caught by top_$expected alone"
    exit 0
}
puts "case  [file tail $::env(TOP_CASE)] not caught as intended"
exit 1
