# ============================================================================
# scan_broken_link.tcl : scan input of the 400th flop of chain 1 left open
# ============================================================================

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]

# The flop whose scan input loads the net, directly or behind one buffer
proc next_flop {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
            return [$iterm getInst]
        }
    }
    foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
            foreach buffered [[[$inst findITerm Y] getNet] getITerms] {
                if {[$buffered isInputSignal] && [[$buffered getMTerm] getName] eq "SI"} {
                    return [$buffered getInst]
                }
            }
        }
    }
    error "no scan flop on [$net getName]"
}

set flop [next_flop [[$block findBTerm {scan_in[1]}] getNet]]
for {set position 1} {$position < 400} {incr position} {
    set flop [next_flop [[$flop findITerm QN] getNet]]
}

[$flop findITerm SI] disconnect
write_db $::env(SELFTEST_OUT)
