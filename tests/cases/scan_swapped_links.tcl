# ============================================================================
# scan_swapped_links.tcl : scan inputs of two flops on chains 0 and 2 exchanged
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

proc flop_at {block chain position} {
    set flop [next_flop [[$block findBTerm "scan_in\[$chain\]"] getNet]]
    for {set step 1} {$step < $position} {incr step} {
        set flop [next_flop [[$flop findITerm QN] getNet]]
    }
    return $flop
}

set first  [[flop_at $block 0 100] findITerm SI]
set second [[flop_at $block 2 300] findITerm SI]
set first_net  [$first getNet]
set second_net [$second getNet]
$first disconnect
$second disconnect
$first connect $second_net
$second connect $first_net
write_db $::env(SELFTEST_OUT)
