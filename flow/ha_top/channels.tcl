# ============================================================================
# channels.tcl : soft keep-outs over the channels between slices
# ============================================================================

# The channels carry the wires to the second row and to the register band.
# The global placer keeps logic out of them, while repeaters, tree buffers
# and hold buffers may still go there.
set block [ord::get_db_block]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ha_slice"} {
        set box [$inst getBBox]
        lappend boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}
if {[llength $boxes] != 8} {
    utl::error FLW 20 "channels: found [llength $boxes] slices, expected 8"
}

set west  [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 0}]]
set east  [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 2}]]
set south [tcl::mathfunc::min {*}[lmap box $boxes {lindex $box 1}]]
set north [tcl::mathfunc::max {*}[lmap box $boxes {lindex $box 3}]]

# Columns from the slices' west edges, rows from their south edges
set columns [lsort -integer -unique [lmap box $boxes {lindex $box 0}]]
set row_bottoms [lsort -integer -unique [lmap box $boxes {lindex $box 1}]]
set slice_width  [expr {[lindex $boxes 0 2] - [lindex $boxes 0 0]}]
set slice_height [expr {[lindex $boxes 0 3] - [lindex $boxes 0 1]}]

set channels {}
foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    lappend channels [list [expr {$left + $slice_width}] $south $right $north]
}
foreach lower [lrange $row_bottoms 0 end-1] upper [lrange $row_bottoms 1 end] {
    lappend channels [list $west [expr {$lower + $slice_height}] $east $upper]
}

foreach channel $channels {
    set blockage [odb::dbBlockage_create $block {*}$channel]
    $blockage setSoft
}
puts "channels: [llength $channels] soft keep-outs"
