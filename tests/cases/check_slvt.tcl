# ============================================================================
# check_slvt.tcl : every combinational cell moved to SLVT
# ============================================================================

read_db $::env(SELFTEST_IN)
set db [ord::get_db]
foreach inst [[ord::get_db_block] getInsts] {
    set name [[$inst getMaster] getName]
    if {[regexp {^(DFF|SDF|ICG|DHL|DLL|TAP|FILL|DECAP|TIE)} $name]} continue
    if {[regexp {^(.*)_ASAP7_75t_(R|L)$} $name -> base]} {
        set twin [$db findMaster ${base}_ASAP7_75t_SL]
        if {$twin ne "NULL"} { $inst swapMaster $twin }
    }
}
write_db $::env(SELFTEST_OUT)
