# ============================================================================
# scan_inverted_output.tcl : inverter added in front of scan output 3
# ============================================================================

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

set port [$block findBTerm {scan_out[3]}]
set chain_end [$port getNet]
set inverted [odb::dbNet_create $block scan_out_3_inverted]
set inverter [odb::dbInst_create $block [[ord::get_db] findMaster INVx2_ASAP7_75t_R] scan_out_3_inverter]
$port disconnect
[$inverter findITerm A] connect $chain_end
[$inverter findITerm Y] connect $inverted
$port connect $inverted
write_db $::env(SELFTEST_OUT)
