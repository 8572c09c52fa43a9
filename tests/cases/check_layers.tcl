# ============================================================================
# check_layers.tcl : one signal pin moved up to M7
# ============================================================================

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
set layer [[[ord::get_db] getTech] findLayer M7]
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] eq "SIGNAL"} {
        set bpin [lindex [$bterm getBPins] 0]
        set box  [lindex [$bpin getBoxes] 0]
        odb::dbBox_create $bpin $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]
        break
    }
}
write_db $::env(SELFTEST_OUT)
