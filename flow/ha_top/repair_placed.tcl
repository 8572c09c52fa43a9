# ============================================================================
# repair_placed.tcl : setup repair of the placed top in func
# ============================================================================
# The fences of global placement keep timing-driven placement off, so the
# top's setup is repaired here, in mode func, once the fences are gone.

source $::env(REPAIR_SETTINGS)

define_corners slow
foreach lib $setting(SLOW_LIB_FILES) {
    read_liberty -corner slow $lib
}
read_db $::env(REPAIR_DB)

set ::SIGNOFF_MODE func
read_sdc constraints/ha_top.sdc
source $setting(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# ---------------------------------------------------------------- before
report_worst_slack -max -digits 1
report_tns -digits 1

# ---------------------------------------------------------------- repair
repair_timing -setup -skip_pin_swap -max_passes 3
detailed_placement
check_placement
estimate_parasitics -placement

# ---------------------------------------------------------------- after
report_worst_slack -max -digits 1
report_tns -digits 1
report_checks -path_delay max -group_path_count 3 -format end

write_db $::env(REPAIR_OUT)
