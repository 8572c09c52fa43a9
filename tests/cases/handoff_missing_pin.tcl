# ============================================================================
# handoff_missing_pin.tcl : the scan_en pin cut out of a timing model
# ============================================================================

set path [lindex $argv 0]
set channel [open $path]
set lines [split [read $channel] \n]
close $channel

set kept {}
set depth 0
foreach line $lines {
    if {!$depth && [regexp {^\s*pin\s*\(\s*"?scan_en"?\s*\)} $line]} {
        set depth 1
        continue
    }
    if {$depth} {
        incr depth [regexp -all "\{" $line]
        incr depth -[regexp -all "\}" $line]
        continue
    }
    lappend kept $line
}
if {[llength $kept] == [llength $lines]} {
    puts stderr "handoff_missing_pin: no scan_en pin in $path"
    exit 1
}
set channel [open $path w]
puts -nonewline $channel [join $kept \n]
close $channel
