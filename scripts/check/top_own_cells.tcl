# ============================================================================
# top_own_cells.tcl : placed instances of the top's own logic
# ============================================================================

# Fill, taps and the slices are left out of the count.
set own_cell_limit 32000

set count 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
        continue
    }
    incr count
}

verdict own_cells [expr {$count > 0 && $count <= $own_cell_limit}] \
    "$count own instances without fill, taps and slices (limit $own_cell_limit)"
