# ============================================================================
# top_channels.tcl : slices in two rows of four, channels 12 um
# ============================================================================

set channel_limit [expr {12 * $units}]

set boxes {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ha_slice"} {
        set box [$inst getBBox]
        lappend boxes [list [$inst getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
}

set problems {}
set widest 0
if {[llength $boxes] != 8} {
    lappend problems "[llength $boxes] slices instead of 8"
} else {
    # Rows by their lower edge, north row first
    set rows [dict create]
    foreach box $boxes {
        dict lappend rows [lindex $box 2] $box
    }
    set row_keys [lsort -integer -decreasing [dict keys $rows]]
    if {[llength $row_keys] != 2} {
        lappend problems "slices stand in [llength $row_keys] rows instead of 2"
    } else {
        set columns {}
        foreach key $row_keys {
            set row [lsort -integer -index 1 [dict get $rows $key]]
            if {[llength $row] != 4} {
                lappend problems "a row holds [llength $row] slices instead of 4"
                continue
            }
            lappend columns $row
            for {set index 1} {$index < 4} {incr index} {
                set west [lindex $row [expr {$index - 1}]]
                set east [lindex $row $index]
                set gap [expr {[lindex $east 1] - [lindex $west 3]}]
                set widest [expr {max($widest, $gap)}]
                if {$gap < 0 || $gap > $channel_limit} {
                    lappend problems [format "%s to %s: %.3f um" [lindex $west 0] [lindex $east 0] [expr {double($gap) / $units}]]
                }
            }
        }

        # Between the rows, column by column
        if {[llength $columns] == 2} {
            foreach north [lindex $columns 0] south [lindex $columns 1] {
                if {[lindex $north 1] != [lindex $south 1]} {
                    lappend problems "[lindex $north 0] and [lindex $south 0] are not in one column"
                }
                set gap [expr {[lindex $north 2] - [lindex $south 4]}]
                set widest [expr {max($widest, $gap)}]
                if {$gap < 0 || $gap > $channel_limit} {
                    lappend problems [format "%s to %s: %.3f um" [lindex $south 0] [lindex $north 0] [expr {double($gap) / $units}]]
                }
            }
        }
    }
}

verdict channels [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : [format "widest channel %.3f um" [expr {double($widest) / $units}]]}]
