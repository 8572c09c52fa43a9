# ============================================================================
# shift_crossed_chain.tcl : register-domain flop shifting from a core flop
# ============================================================================

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

# The first scan flop whose name matches, read without the database's escapes
proc scan_flop {block pattern} {
    foreach inst [$block getInsts] {
        set name [string map {\\ {}} [$inst getName]]
        if {[string match $pattern $name] && [$inst findITerm SI] ne "NULL"} {
            return $inst
        }
    }
    error "no scan flop matches $pattern"
}

# Read data is captured in clk_reg and the participant mask is held in clk_core
set register_flop [scan_flop $block {u_reg_cdc.reg_rdata\[0\]*}]
set core_flop     [scan_flop $block {u_regs.participants\[0\]*}]

set scan_input [$register_flop findITerm SI]
$scan_input disconnect
$scan_input connect [[$core_flop findITerm QN] getNet]
write_db $::env(SELFTEST_OUT)
