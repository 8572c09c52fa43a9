# ============================================================================
# check_chains.tcl : one flop's scan input tied to a chain input
# ============================================================================

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
set scan_in [[$block findBTerm {scan_in[0]}] getNet]
foreach inst [$block getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        set si [$inst findITerm SI]
        $si disconnect
        $si connect $scan_in
        break
    }
}
write_db $::env(SELFTEST_OUT)
