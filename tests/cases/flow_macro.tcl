# ============================================================================
# flow_macro.tcl : one register file pushed out of the core
# ============================================================================

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lassign [$inst getLocation] x y
        $inst setPlacementStatus PLACED
        $inst setLocation [expr {[[$block getDieArea] xMin]}] $y
        $inst setPlacementStatus FIRM
        break
    }
}
write_db $::env(SELFTEST_OUT)
