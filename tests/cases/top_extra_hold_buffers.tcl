# ============================================================================
# top_extra_hold_buffers.tcl : 2,001 logic cells renamed as hold buffers
# ============================================================================

set expected hold_buffers

set renamed 0
foreach inst [$block getInsts] {
    if {$renamed == 2001} break
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE" || [string match hold* [$inst getName]]} continue
    $inst rename hold_case$renamed
    incr renamed
}
