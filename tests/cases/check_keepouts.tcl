# ============================================================================
# check_keepouts.tcl : one cell moved into a register file's halo
# ============================================================================

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        set macro [$inst getBBox]
        break
    }
}
foreach inst [$block getInsts] {
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
        $inst setLocation [expr {[$macro xMax] + 100}] [$macro yMin]
        break
    }
}
write_db $::env(SELFTEST_OUT)
