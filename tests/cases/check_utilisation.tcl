# ============================================================================
# check_utilisation.tcl : buffers added until the core is over-full
# ============================================================================

read_db $::env(SELFTEST_IN)
set block  [ord::get_db_block]
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_R]
set core   [$block getCoreArea]
set wanted [expr {0.25 * [$core dx] * [$core dy] / ([$master getWidth] * [$master getHeight])}]
for {set index 0} {$index < $wanted} {incr index} {
    odb::dbInst_create $block $master selftest_filler_$index
}
write_db $::env(SELFTEST_OUT)
