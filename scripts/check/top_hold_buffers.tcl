# ============================================================================
# top_hold_buffers.tcl : hold buffers of the top's own logic
# ============================================================================

# The repair names each hold buffer hold<N>. The bound is the slice's rate
# of hold buffers per synthesized cell applied to the top.
set hold_buffer_limit 2000

set count 0
foreach inst [$block getInsts] {
    if {[string match hold* [$inst getName]]} {
        incr count
    }
}

verdict hold_buffers [expr {$count <= $hold_buffer_limit}] \
    "$count hold buffers (limit $hold_buffer_limit)"
