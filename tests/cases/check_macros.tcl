# ============================================================================
# check_macros.tcl : one register file turned back to R0
# ============================================================================

read_db $::env(SELFTEST_IN)
foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock]} {
        $inst setPlacementStatus PLACED
        $inst setOrient R0
        $inst setPlacementStatus FIRM
        break
    }
}
write_db $::env(SELFTEST_OUT)
