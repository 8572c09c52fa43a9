# ============================================================================
# write_netlists.tcl : physical and simulation netlists of a signed layout
# ============================================================================

foreach name {NETLIST_DB NETLIST_OUT NETLIST_SIM_OUT} {
    if {![info exists ::env($name)]} {
        error "write_netlists: $name is not set"
    }
}
read_db $::env(NETLIST_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- physical cells
# Fill, decap and tap cells have no signal pin
set physical {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getName] in $physical} continue
    set signals 0
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ni {POWER GROUND}} {
            incr signals
        }
    }
    if {!$signals} {
        lappend physical [$master getName]
    }
}

# ---------------------------------------------------------------- netlists
write_verilog -include_pwr_gnd $::env(NETLIST_OUT)
write_verilog -remove_cells $physical $::env(NETLIST_SIM_OUT)
puts "netlists: [llength [$block getInsts]] instances, physical masters left out of\
      the simulation netlist: [lsort $physical]"
