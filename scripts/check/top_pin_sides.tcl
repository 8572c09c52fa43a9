# ============================================================================
# top_pin_sides.tcl : every other port on the south edge
# ============================================================================

set order_file [file join $project_dir flow ha_top pin_order.txt]
set file [open $order_file]
set north {}
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend north $line
    }
}
close $file

set die_south [[$block getDieArea] yMin]
set problems {}
set count 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND} || $name in $north} continue
    incr count
    set boxes {}
    foreach bpin [$bterm getBPins] {
        lappend boxes {*}[$bpin getBoxes]
    }
    if {![llength $boxes]} {
        lappend problems "$name is not placed"
    }
    foreach box $boxes {
        if {[$box yMin] != $die_south} {
            lappend problems "$name is off the south edge"
            break
        }
    }
}

verdict pin_sides [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "$count pins on the south edge"}]
