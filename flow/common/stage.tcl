#!/usr/bin/env tclsh
# ============================================================================
# stage.tcl : runs a flow stage when its inputs' content changed
# ============================================================================
#
# usage: tclsh stage.tcl STAMP -inputs {FILE ...} [-config FILE -sections {TITLE ...}]
#                        -outputs {FILE ...} -- COMMAND ...

proc fail {message} {
    puts stderr "stage: $message"
    exit 1
}

proc digest {text} {
    return [lindex [exec sha256sum << $text] 0]
}

# ---------------------------------------------------------------- arguments
set separator [lsearch -exact $argv --]
if {$separator < 2} {
    fail "usage: tclsh stage.tcl STAMP -inputs {FILE ...} -outputs {FILE ...} -- COMMAND ..."
}
set stamp   [lindex $argv 0]
set options [lrange $argv 1 [expr {$separator - 1}]]
set command [lrange $argv [expr {$separator + 1}] end]
array set option {-inputs {} -outputs {} -config {} -sections {}}
foreach {name value} $options {
    if {![info exists option($name)]} { fail "unknown option $name" }
    set option($name) $value
}

# ---------------------------------------------------------------- key
# The key covers the content of every input and the named sections of the
# configuration, with the text before its first section. Paths are left out,
# so a stage keeps its result when the checkout moves.
set parts [list [file tail $stamp]]
foreach input $option(-inputs) {
    if {![file isfile $input]} { fail "input $input is missing" }
    lappend parts [lindex [exec sha256sum $input] 0]
}

if {$option(-config) ne ""} {
    set channel [open $option(-config) r]
    set section ""
    set kept {}
    set seen {}
    foreach line [split [read $channel] "\n"] {
        if {[regexp {^# -+ (.+)$} $line -> title]} {
            set section [string trim $title]
            lappend seen $section
            continue
        }
        if {$section eq "" || $section in $option(-sections)} {
            lappend kept $line
        }
    }
    close $channel
    foreach title $option(-sections) {
        if {$title ni $seen} { fail "section '$title' not found in $option(-config)" }
    }
    lappend parts [digest [join $kept "\n"]]
}
set key [digest [join $parts "\n"]]

# ---------------------------------------------------------------- run or keep
set current 1
foreach output $option(-outputs) {
    if {![file exists $output]} { set current 0 }
}
if {$current && [file exists $stamp]} {
    set channel [open $stamp r]
    set previous [string trim [read $channel]]
    close $channel
    if {$previous eq $key} {
        puts "stage [file rootname [file tail $stamp]]: inputs unchanged, result kept"
        exit 0
    }
}

file delete $stamp
puts "stage [file rootname [file tail $stamp]]: running"
set started [clock seconds]
if {[catch {exec {*}$command >@ stdout 2>@ stderr} message]} {
    fail "[file tail $stamp] failed: $message"
}
foreach output $option(-outputs) {
    if {![file exists $output]} { fail "[file tail $stamp] left no $output" }
}
file mkdir [file dirname $stamp]
set channel [open $stamp w]
puts $channel $key
close $channel
puts "stage [file rootname [file tail $stamp]]: done in [expr {[clock seconds] - $started}] s"
