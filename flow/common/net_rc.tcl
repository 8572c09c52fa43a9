# ============================================================================
# net_rc.tcl : per-net wire RC, estimate against extraction
# ============================================================================

# NET_RC_SETTINGS names the level's settings (Liberty, platform), NET_RC_DB a
# routed database that still holds its global-route guides, NET_RC_SPEF the
# sign-off extraction at the slow corner and NET_RC_CSV the output. The
# writer is the flow's own correlation utility, used where it is installed.
foreach name {NET_RC_SETTINGS NET_RC_DB NET_RC_SDC NET_RC_SPEF NET_RC_CSV} {
    if {![info exists ::env($name)] || ![file exists $::env($name)] && $name ne "NET_RC_CSV"} {
        error "net_rc: $name is not set or missing"
    }
}
proc env_var_exists_and_non_empty {name} {
    expr {[info exists ::env($name)] && $::env($name) ne ""}
}
source $::env(NET_RC_SETTINGS)

# ---------------------------------------------------------------- design
foreach path $setting(SLOW_LIB_FILES) {
    read_liberty $path
}
read_db $::env(NET_RC_DB)
set ::env(SIGNOFF_MODE) func
read_sdc $::env(NET_RC_SDC)
set_propagated_clock [all_clocks]
source $setting(PLATFORM_DIR)/setRC.tcl
source $::env(FLOW_HOME)/util/write_net_rc.tcl

# ---------------------------------------------------------------- both views of every net
estimate_parasitics -global_routing
record_wire_rc grt
report_worst_slack -max

read_spef $::env(NET_RC_SPEF)
record_wire_rc rcx
report_worst_slack -max

write_rc_csv $::env(NET_RC_CSV)
