# ============================================================================
# global_place.tcl : fences lifted, chains stitched, supplies joined
# ============================================================================

# The band fences only guide global placement. Repair and legalisation add
# cells that belong to no band, so the fences go before them.
set block [ord::get_db_block]
foreach group [$block getGroups] {
    odb::dbGroup_destroy $group
}
foreach region [$block getRegions] {
    odb::dbRegion_destroy $region
}

source [file join [file dirname [info script]] scan_stitch.tcl]

# Cells added since the grid was built have open supply pins
global_connect
