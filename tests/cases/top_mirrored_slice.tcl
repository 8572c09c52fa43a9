# ============================================================================
# top_mirrored_slice.tcl : one slice mirrored about its x axis
# ============================================================================

set expected orientation

foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "ha_slice"} {
        set box [$inst getBBox]
        set corner [list [$box xMin] [$box yMin]]
        $inst setPlacementStatus PLACED
        $inst setOrient MX
        lassign [$inst getLocation] x y
        set box [$inst getBBox]
        $inst setLocation [expr {$x + [lindex $corner 0] - [$box xMin]}] [expr {$y + [lindex $corner 1] - [$box yMin]}]
        $inst setPlacementStatus FIRM
        break
    }
}
