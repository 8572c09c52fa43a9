# ============================================================================
# scan_shift.netlist.tcl : Verilog netlist and scan flop count of a database
# ============================================================================

# Run by openroad with NETLIST_DB and NETLIST_OUT. The masters come from the
# LEFs in the database, which is enough for write_verilog.

read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- physical cells
# Taps, fillers and decaps have no signal pins and no simulation model
set physical {}
foreach library [[ord::get_db] getLibs] {
    foreach master [$library getMasters] {
        set signals 0
        foreach mterm [$master getMTerms] {
            if {[$mterm getSigType] ni {POWER GROUND}} {
                incr signals
            }
        }
        if {$signals == 0} {
            lappend physical [$master getName]
        }
    }
}

write_verilog -remove_cells $physical $::env(NETLIST_OUT)

# ---------------------------------------------------------------- scan flops
set flops 0
foreach inst [$block getInsts] {
    if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
        incr flops
    }
}
puts "netlist: [$block getName] has $flops scan flops"
