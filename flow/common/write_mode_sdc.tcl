# ============================================================================
# write_mode_sdc.tcl : one mode's constraints as plain SDC
# ============================================================================

foreach name {SDC_SETTINGS SDC_DB SDC_SPEF SDC_IN SDC_MODE SDC_OUT} {
    if {![info exists ::env($name)]} {
        error "write_mode_sdc: $name is not set"
    }
}
source $::env(SDC_SETTINGS)

# ---------------------------------------------------------------- design
foreach path $setting(SLOW_LIB_FILES) {
    read_liberty $path
}
read_db $::env(SDC_DB)

sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(SDC_SPEF)] 1]
read_spef $::env(SDC_SPEF)
sta::set_path_divider /

# ---------------------------------------------------------------- constraints
# Read as sign-off reads them, after the tree and the slow extraction, so
# that each port budget names the register nearest the mean clock arrival.
set ::SIGNOFF_MODE $::env(SDC_MODE)
set ::clock_tree_built 1
read_sdc $::env(SDC_IN)

write_sdc -no_timestamp $::env(SDC_OUT)
