# ============================================================================
# check_cells.tcl : one inverter swapped for a withdrawn drive
# ============================================================================

read_db $::env(SELFTEST_IN)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    if {[regexp {^INVx[0-9]+_ASAP7_75t_(R|L|SL)$} [[$inst getMaster] getName] -> flavour]} {
        $inst swapMaster [$db findMaster INVxp33_ASAP7_75t_$flavour]
        break
    }
}
write_db $::env(SELFTEST_OUT)
