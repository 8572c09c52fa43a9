# ============================================================================
# sim_steps.tcl : time-limited steps of the simulation checks
# ============================================================================

# Runs one step under a time limit, with its output in a log of its own. The
# sourcing script defines fail.
proc run {label log seconds args} {
    if {[catch {exec timeout $seconds {*}$args >& $log} message]} {
        if {[file exists $log]} {
            puts [exec tail -n 15 $log]
        }
        if {[lindex $::errorCode 0] eq "CHILDSTATUS" && [lindex $::errorCode 2] == 124} {
            fail "$label ran past $seconds s ($log)"
        }
        fail "$label failed ($log)"
    }
}
