# ============================================================================
# outline.tcl : die, bands and slice array of ha_top
# ============================================================================

# Sizes are integers in nm (database units of the ASAP7 kit). The slice
# origins are snapped to 0.576 um in x, a common multiple of the M1, M3, M5
# and M7 track pitches, so that the slice pins land on the top's tracks, and
# to 2.16 um in y (eight rows and 45 M4 tracks). The die height is kept a
# multiple of 4.32 um, so that its width, twice the height, stays on the
# site grid too.
namespace eval ::outline {
    variable channel       12000
    variable edge          12000
    variable core_margin    2160
    variable x_grid          576
    variable y_grid         2160
    variable height_grid    4320
    variable north_min     40000
    variable south_min     20000
    variable south_share       3
}

proc ::outline::floor_to {value grid} {
    return [expr {($value / $grid) * $grid}]
}

proc ::outline::ceil_to {value grid} {
    return [expr {(($value + $grid - 1) / $grid) * $grid}]
}

# Returns a dict of the die, the core, the slice origins (north row first,
# west to east) and the two bands, from the slice outline.
proc ::outline::plan {slice_width slice_height} {
    variable channel
    variable edge
    variable core_margin
    variable x_grid
    variable y_grid
    variable height_grid
    variable north_min
    variable south_min
    variable south_share

    # Die from the array width and the 2:1 aspect
    set array_width [expr {4 * $slice_width + 3 * $channel}]
    set array_height [expr {2 * $slice_height + $channel}]
    set width_needed [expr {$array_width + 2 * $edge}]
    set height_needed [expr {$array_height + $north_min + $south_min}]
    set die_height [ceil_to [expr {max(($width_needed + 1) / 2, $height_needed)}] $height_grid]
    set die_width [expr {2 * $die_height}]

    # Columns, the step snapped down so that no channel exceeds the limit
    set step [floor_to [expr {$slice_width + $channel}] $x_grid]
    set placed_width [expr {3 * $step + $slice_width}]
    set west [floor_to [expr {($die_width - $placed_width) / 2}] $x_grid]
    set columns {}
    for {set column 0} {$column < 4} {incr column} {
        lappend columns [expr {$west + $column * $step}]
    }

    # Rows, a third of the spare height to the south band
    set spare [expr {$die_height - $array_height}]
    set south_row [floor_to [expr {$spare / $south_share}] $y_grid]
    set north_row [floor_to [expr {$south_row + $slice_height + $channel}] $y_grid]

    set origins {}
    foreach row [list $north_row $south_row] {
        foreach column $columns {
            lappend origins [list $column $row]
        }
    }

    set east [expr {[lindex $columns end] + $slice_width}]
    return [dict create \
        die          [list 0 0 $die_width $die_height] \
        core         [list $core_margin $core_margin \
                          [expr {$die_width - $core_margin}] [expr {$die_height - $core_margin}]] \
        origins      $origins \
        north_band   [list 0 [expr {$north_row + $slice_height}] $die_width $die_height] \
        south_band   [list 0 0 $die_width $south_row] \
        array        [list [lindex $columns 0] $south_row $east [expr {$north_row + $slice_height}]]]
}

proc ::outline::microns {box} {
    return [lmap value $box {format %.3f [expr {$value / 1000.0}]}]
}

# Run from make: tclsh outline.tcl SLICE_LEF die|core|report
if {[info exists argv0] && [file tail $argv0] eq "outline.tcl"} {
    lassign $argv lef_file field
    set file [open $lef_file]
    set text [read $file]
    close $file
    if {![regexp {MACRO\s+ha_slice\s.*?SIZE\s+([0-9.]+)\s+BY\s+([0-9.]+)} $text -> width height]} {
        puts stderr "outline.tcl: no SIZE for ha_slice in $lef_file"
        exit 1
    }
    set plan [::outline::plan [expr {round($width * 1000)}] [expr {round($height * 1000)}]]
    switch -- $field {
        die  { puts [::outline::microns [dict get $plan die]] }
        core { puts [::outline::microns [dict get $plan core]] }
        report {
            puts "slice       $width x $height um"
            foreach key {die core array north_band south_band} {
                puts [format "%-11s %s" $key [::outline::microns [dict get $plan $key]]]
            }
            set origins [dict get $plan origins]
            set across [expr {[lindex $origins 1 0] - [lindex $origins 0 0] - round($width * 1000)}]
            set between [expr {[lindex $origins 0 1] - [lindex $origins 4 1] - round($height * 1000)}]
            puts [format "channels    %.3f um between columns, %.3f um between rows" \
                      [expr {$across / 1000.0}] [expr {$between / 1000.0}]]
        }
        default {
            puts stderr "outline.tcl: unknown field $field"
            exit 1
        }
    }
}
