# ============================================================================
# top_pin_order.tcl : north edge in the mesh stop's order
# ============================================================================

set order_file [file join $project_dir flow ha_top pin_order.txt]
set writer     [file join $project_dir flow ha_top write_pin_order.tcl]

# Committed order against the one the script writes
set fresh_file [file join [file dirname $::env(TOP_DB)] pin_order.fresh.txt]
exec tclsh $writer $fresh_file
set file [open $order_file]
set committed [read $file]
close $file
set file [open $fresh_file]
set fresh [read $file]
close $file
file delete $fresh_file

set problems {}
if {$committed ne $fresh} {
    lappend problems "pin_order.txt differs from what write_pin_order.tcl writes"
}

set order {}
foreach line [split $committed \n] {
    set line [string trim $line]
    if {$line ne "" && [string index $line 0] ne "#"} {
        lappend order $line
    }
}

# Pins on the north edge, west to east
set die_north [[$block getDieArea] yMax]
set north {}
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            if {[$box yMax] == $die_north} {
                lappend north [list [expr {([$box xMin] + [$box xMax]) / 2}] [$bterm getName]]
            }
        }
    }
}
set placed [lmap pin [lsort -integer -index 0 $north] {lindex $pin 1}]

if {[llength $placed] != [llength $order]} {
    lappend problems "[llength $placed] pins on the north edge, [llength $order] in pin_order.txt"
}
set index 0
foreach wanted $order actual $placed {
    if {$wanted ne $actual} {
        lappend problems "position $index holds $actual instead of $wanted"
        break
    }
    incr index
}

verdict pin_order [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "[llength $placed] north pins in order"}]
