# ============================================================================
# flow_supply.tcl : one flop's power pin left open
# ============================================================================

read_db $::env(SELFTEST_IN)
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDF} [[$inst getMaster] getName]]} {
        [$inst findITerm VDD] disconnect
        break
    }
}
write_db $::env(SELFTEST_OUT)
