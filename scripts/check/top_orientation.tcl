# ============================================================================
# top_orientation.tcl : every slice placed R0 and fixed
# ============================================================================

set problems {}
set count 0
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ha_slice"} continue
    incr count
    if {[$inst getOrient] ne "R0"} {
        lappend problems "[$inst getName] is [$inst getOrient]"
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
        lappend problems "[$inst getName] is [$inst getPlacementStatus]"
    }
}
if {$count == 0} {
    lappend problems "no slice found"
}

verdict orientation [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join $problems "; "] : "$count slices R0, fixed"}]
