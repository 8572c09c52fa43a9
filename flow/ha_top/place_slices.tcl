# ============================================================================
# place_slices.tcl : two rows of four slices, all R0
# ============================================================================

source [file join [file dirname [info script]] outline.tcl]

set block [ord::get_db_block]
set slices {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ha_slice"} {
        lappend slices [$inst getName]
    }
}
set slices [lsort -dictionary $slices]
if {[llength $slices] != 8} {
    utl::error FLW 1 "place_slices: found [llength $slices] ha_slice instances, expected 8"
}

set master [[$block findInst [lindex $slices 0]] getMaster]
set plan [::outline::plan [$master getWidth] [$master getHeight]]

# Slices 0 to 3 fill the north row, 4 to 7 the south row, west to east
foreach name $slices origin [dict get $plan origins] {
    lassign [::outline::microns $origin] x y
    place_macro -macro_name $name -location [list $x $y] -orientation R0 -exact
    puts [format "place_slices: %-10s at %9s %9s R0" $name $x $y]
}
