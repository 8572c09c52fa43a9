# ============================================================================
# top_wide_channel.tcl : second slice moved 2 um east
# ============================================================================

set expected channels

set slices [lsort -dictionary [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "ha_slice" ? [$inst getName] : [continue]}
}]]
set inst [$block findInst [lindex $slices 1]]
lassign [$inst getLocation] x y
$inst setPlacementStatus PLACED
$inst setLocation [expr {$x + 2 * $units}] $y
$inst setPlacementStatus FIRM
