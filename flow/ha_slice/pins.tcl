# ============================================================================
# pins.tcl : slice signal pins along the north edge
# ============================================================================

source [file join [file dirname [info script]] .. common helpers.tcl]

set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M5]
set die   [$block getDieArea]

# ---------------------------------------------------------------- ports by direction
set inputs  {}
set outputs {}
foreach bterm [helpers::ordered_signal_ports $block] {
    if {[$bterm getName] eq "clk"} continue
    if {[$bterm getIoType] eq "OUTPUT"} {
        lappend outputs [$bterm getName]
    } else {
        lappend inputs [$bterm getName]
    }
}

# The clock pin ends the input half, at the middle of the edge, where the
# tree root is nearest to every register.
lappend inputs clk

# ---------------------------------------------------------------- pin shape
set tracks [$block findTrackGrid $layer]
set origin [helpers::um $block [lindex [$tracks getGridX] 0]]
set pitch  [helpers::um $block [expr {[lindex [$tracks getGridX] 1] - [lindex [$tracks getGridX] 0]}]]
set width  [helpers::um $block [$layer getWidth]]
set length [expr {4 * $pitch}]

set west   [helpers::um $block [$die xMin]]
set east   [helpers::um $block [$die xMax]]
set middle [expr {($west + $east) / 2.0}]
set y      [expr {[helpers::um $block [$die yMax]] - $length / 2.0}]

# ---------------------------------------------------------------- placement
# Each half is shared evenly among its pins, and each pin sits on the M5
# track nearest to the centre of its share, west to east in port order.
foreach {names from to} [list $inputs $west $middle $outputs $middle $east] {
    set share [expr {($to - $from) / [llength $names]}]
    set index 0
    foreach name $names {
        set centre [expr {$from + ($index + 0.5) * $share}]
        set x      [expr {$origin + round(($centre - $origin) / $pitch) * $pitch}]
        place_pin -pin_name $name -layer M5 -location [list $x $y] \
            -pin_size [list $width $length] -force_to_die_boundary
        incr index
    }
}

puts "pins: [llength $inputs] inputs in the west half, [llength $outputs] outputs in the east half"
