# ============================================================================
# slice_selftest.tcl : each own check and flow guard fails on its bad input
# ============================================================================

foreach name {SLICE_DIR SLICE_SETTINGS SLICE_CELLS OPENROAD} {
    if {![info exists ::env($name)]} {
        puts "SELFTEST FAIL: $name is not set"
        exit 1
    }
}
set placed  $::env(SLICE_DIR)/placed.odb
set scratch $::env(SLICE_DIR)/selftest
file mkdir $scratch
if {![file exists $placed]} {
    puts "SELFTEST FAIL: no placed database $placed"
    exit 1
}

set missed {}
proc expect_failure {label pattern environment script} {
    foreach {name value} $environment {
        set ::env($name) $value
    }
    set status [catch {exec {*}$::env(OPENROAD) $script 2>@1} output]
    foreach {name value} $environment {
        unset ::env($name)
    }
    if {$status && [regexp -line $pattern $output line]} {
        puts "caught   $label: $line"
    } else {
        puts "MISSED   $label"
        puts $output
        lappend ::missed $label
    }
}

proc break_database {case} {
    set broken $::scratch/[file rootname [file tail $case]].odb
    set ::env(SELFTEST_IN)  $::placed
    set ::env(SELFTEST_OUT) $broken
    if {[catch {exec {*}$::env(OPENROAD) $case 2>@1} output]} {
        puts "SELFTEST FAIL: $case did not run"
        puts $output
        exit 1
    }
    return $broken
}

# ---------------------------------------------------------------- own checks
foreach case [lsort [glob tests/cases/check_*.tcl]] {
    regexp {check_(.+)\.tcl$} $case -> check
    set broken [break_database $case]
    expect_failure $check "^FAIL $check: .*" \
        [list CHECK_DB $broken CHECK_ONLY $check CHECK_SETTINGS $::env(SLICE_SETTINGS) \
              CHECK_APPROVED $::env(SLICE_CELLS)/approved.txt] \
        scripts/check/slice_checks.tcl
}

# ---------------------------------------------------------------- flow guards
set guard [list GUARD_MODE flow GUARD_SETTINGS $::env(SLICE_SETTINGS)]
foreach case [lsort [glob tests/cases/flow_*.tcl]] {
    set broken [break_database $case]
    expect_failure [file tail $case] "^GUARD FAIL flow: .*" \
        [concat $guard GUARD_DB $broken GUARD_SDC constraints/ha_slice.sdc] scripts/check/flow_guard.tcl
}
foreach case [lsort [glob tests/cases/flow_*.sdc]] {
    expect_failure [file tail $case] "^GUARD FAIL flow: .*" \
        [concat $guard GUARD_DB $placed GUARD_SDC $case] scripts/check/flow_guard.tcl
}

# ---------------------------------------------------------------- result
if {[llength $missed]} {
    puts "SELFTEST FAIL: not caught: [join $missed {, }]"
    exit 1
}
puts "SELFTEST PASS"
