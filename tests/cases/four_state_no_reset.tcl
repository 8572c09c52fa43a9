# ============================================================================
# four_state_no_reset.tcl : completion valid register of a slice loses reset
# ============================================================================

# The register loads its own output, so it keeps its power-up state
set channel [open $::env(SELFTEST_IN)]
set netlist [read $channel]
close $channel

set pin_net {\.%s\(\s*(\\\S+ |[^\s()]+)\s*\)}
if {![regexp -indices {\\u_out\.cmp_valid\$\S*\s*\(.*?\);} $netlist instance]} {
    error "no completion valid register in $::env(SELFTEST_IN)"
}
set text [string range $netlist {*}$instance]
if {![regexp [format $pin_net QN] $text -> output]} {
    error "completion valid register has no QN net"
}
regsub [format $pin_net D] $text ".D($output)" text

set channel [open $::env(SELFTEST_OUT) w]
puts -nonewline $channel [string replace $netlist {*}$instance $text]
close $channel
