# ============================================================================
# four_state_record_swap.tcl : record SRAM stores two address bits swapped
# ============================================================================

# Address bits 1 and 2 trade places on the way into the record, so every
# memory command stays known but names another line
set channel [open $::env(SELFTEST_IN)]
set netlist [read $channel]
close $channel

if {![regexp -indices {\\u_out\.u_record_sram\.u_macro\s*\(.*?\);} $netlist instance]} {
    error "no record SRAM in $::env(SELFTEST_IN)"
}
set text [string range $netlist {*}$instance]
if {![regexp -indices {\.wdata_in\(\{([^\}]*)\}\)} $text -> bits]} {
    error "record SRAM has no write data concatenation"
}

# The concatenation runs from bit 63 down to bit 0
set nets [split [string range $text {*}$bits] ,]
if {[llength $nets] != 64} {
    error "record SRAM write data has [llength $nets] bits"
}
set bit1 [lindex $nets end-1]
lset nets end-1 [lindex $nets end-2]
lset nets end-2 $bit1
set text [string replace $text {*}$bits [join $nets ,]]

set channel [open $::env(SELFTEST_OUT) w]
puts -nonewline $channel [string replace $netlist {*}$instance $text]
close $channel
