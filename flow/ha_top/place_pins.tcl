# ============================================================================
# place_pins.tcl : north pins from pin_order.txt, the rest south
# ============================================================================

set flow_dir [file dirname [info script]]
set order_file [file join $flow_dir pin_order.txt]

set block [ord::get_db_block]
set die [$block getDieArea]
set die_west [$die xMin]
set die_east [$die xMax]
set database_units [$block getDbUnitsPerMicron]

# Spreads the pins evenly over [west, east] (nm) along the north or south
# edge. Each pin is 24 x 240 nm on an M5 track (pitch 48 nm, offset 12 nm).
proc place_row {pins west east edge} {
    set units [[ord::get_db_block] getDbUnitsPerMicron]
    set die [[ord::get_db_block] getDieArea]
    set y [expr {$edge == [$die yMax] ? $edge - 120 : $edge + 120}]
    set count [llength $pins]
    set step [expr {$count > 1 ? double($east - $west) / ($count - 1) : 0.0}]
    set index 0
    foreach pin $pins {
        set x [expr {$west + round($index * $step)}]
        set x [expr {12 + (($x - 12) / 48) * 48}]
        place_pin -pin_name $pin -layer M5 -pin_size {0.024 0.240} \
            -location [list [expr {double($x) / $units}] [expr {double($y) / $units}]] \
            -force_to_die_boundary
        incr index
    }
}

# ---------------------------------------------------------------- north edge
set file [open $order_file]
set north {}
foreach line [split [read $file] \n] {
    set line [string trim $line]
    if {$line eq "" || [string index $line 0] eq "#"} continue
    if {[$block findBTerm $line] eq "NULL"} {
        utl::error FLW 2 "place_pins: $line in pin_order.txt is no port of ha_top"
    }
    lappend north $line
}
close $file

# Keep 10 um clear of each corner
set corner_space [expr {10 * $database_units}]
place_row $north [expr {$die_west + $corner_space}] [expr {$die_east - $corner_space}] [$die yMax]

# ---------------------------------------------------------------- south edge
# Clocks and resets in the middle, so that every tree starts at the centre of
# the edge. Register inputs and scan inputs to the west, outputs to the east.
proc bus {name width} {
    set bits {}
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend bits "$name\[$bit\]"
    }
    return $bits
}

set south_west [concat [bus scan_in 36] scan_en test_mode reg_req reg_write \
                    [bus reg_addr 16] [bus reg_wdata 32]]
set south_centre {clk_reg rst_reg_n clk_core rst_core_n clk_scan}
set south_east [concat reg_ack [bus reg_rdata 32] [bus scan_out 36]]

set middle [expr {($die_west + $die_east) / 2}]
set centre_half [expr {4 * $database_units}]
set gap [expr {4 * $database_units}]
place_row $south_west [expr {$die_west + $corner_space}] [expr {$middle - $centre_half - $gap}] [$die yMin]
place_row $south_centre [expr {$middle - $centre_half}] [expr {$middle + $centre_half}] [$die yMin]
place_row $south_east [expr {$middle + $centre_half + $gap}] [expr {$die_east - $corner_space}] [$die yMin]

# ---------------------------------------------------------------- every port placed once
set placed [concat $north $south_west $south_centre $south_east]
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} continue
    if {$name ni $placed} {
        utl::error FLW 3 "place_pins: port $name has no place on either edge"
    }
}
if {[llength $placed] != [llength [lsort -unique $placed]]} {
    utl::error FLW 4 "place_pins: a port is listed twice"
}
puts "place_pins: [llength $north] north, [expr {[llength $placed] - [llength $north]}] south"
