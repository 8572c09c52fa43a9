# ============================================================================
# connect_supplies.tcl : supply pins of cells held against repair
# ============================================================================

# global_connect passes over cells marked do-not-touch, so the delay buffers
# before the register multiplexer kept their supply pins off VDD and VSS
# (run R051). Each such cell is released for the connection and held again.
read_db $::env(SUPPLY_DB_IN)
set block [ord::get_db_block]

set held {}
foreach inst [$block getInsts] {
    if {[$inst isDoNotTouch]} {
        $inst setDoNotTouch 0
        lappend held $inst
    }
}
global_connect
foreach inst $held {
    $inst setDoNotTouch 1
}

set open 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "supplies: [$inst getName]/[[$iterm getMTerm] getName] is on no net"
            incr open
        }
    }
}
if {$open > 0} {
    error "supplies: $open supply pins are on no net"
}
puts "supplies: [llength $held] held cells connected"
write_db $::env(SUPPLY_DB_OUT)
