# ============================================================================
# handoff_outside_cell.tcl : one scan flop swapped for a withdrawn SLVT flop
# ============================================================================

read_db $::env(SELFTEST_IN)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^SDFHx1_ASAP7_75t_(R|L)$} [[$inst getMaster] getName]]} {
        $inst swapMaster [$db findMaster SDFHx1_ASAP7_75t_SL]
        break
    }
}
write_db $::env(SELFTEST_OUT)
