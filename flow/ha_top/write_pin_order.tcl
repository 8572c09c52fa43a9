# ============================================================================
# write_pin_order.tcl : north-edge pin order from the mesh stop
# ============================================================================

# Mesh stop ports, west to east, as the stop lists them. Each channel
# presents valid, credit, then data from bit 0.
set stop_channels {
    mesh_rsp0  32
    mesh_cmp   72
    mesh_req   96
    mesh_mem   64
    mesh_rsp1  32
}

if {$argc != 1} {
    puts stderr "usage: tclsh write_pin_order.tcl OUTPUT"
    exit 2
}
set output [lindex $argv 0]

set lines {}
lappend lines "# [string repeat = 76]"
lappend lines "# pin_order.txt : north-edge pins of ha_top, west to east"
lappend lines "# [string repeat = 76]"
lappend lines ""
lappend lines "# Written by flow/ha_top/write_pin_order.tcl from the mesh stop's port"
lappend lines "# list. Regenerate it with that script and never reorder it by hand."
lappend lines ""

foreach {channel width} $stop_channels {
    lappend lines ${channel}_valid
    lappend lines ${channel}_credit
    for {set bit 0} {$bit < $width} {incr bit} {
        lappend lines "${channel}_data\[$bit\]"
    }
}

set file [open $output w]
puts $file [join $lines \n]
close $file
