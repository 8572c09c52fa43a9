# ============================================================================
# write_views.tcl : slice abstract and timing view for one corner
# ============================================================================

# Run once per corner (VIEW_CORNER slow, typical or fast), so that each
# timing view holds its own corner's arcs alone. VIEW_SETTINGS names the
# slice's settings (Liberty lists), SLICE_DB the placed slice and VIEWS_DIR
# the output folder. The slow session also writes the LEF.
foreach name {VIEW_CORNER VIEW_SETTINGS SLICE_DB SLICE_SDC VIEWS_DIR} {
    if {![info exists ::env($name)]} {
        error "write_views: $name is not set"
    }
}
source $::env(VIEW_SETTINGS)
set corner $::env(VIEW_CORNER)
switch -- $corner {
    slow    { set libraries $setting(SLOW_LIB_FILES) }
    fast    { set libraries $setting(FAST_LIB_FILES) }
    typical { set libraries [concat $setting(TC_NLDM_LIB_FILES) $setting(ADDITIONAL_LIBS)] }
    default { error "write_views: unknown corner $corner" }
}

# ---------------------------------------------------------------- design
foreach path $libraries {
    read_liberty $path
}
read_db $::env(SLICE_DB)

# ---------------------------------------------------------------- constraints
# The slice's own constraints without their port drivers, because the timing
# model would otherwise count a driver into every arc that the top then adds
# again. The flow mode leaves scan_en free, so the model keeps the scan arcs
# that the top's shift mode times.
rename ::sta::set_driving_cell ::sta::views_set_driving_cell
proc ::sta::set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename ::sta::set_driving_cell {}
rename ::sta::views_set_driving_cell ::sta::set_driving_cell

# ---------------------------------------------------------------- clock tree and parasitics
# A routed slice is extracted with the kit's rules. A placed one has no tree
# yet, and its clock port would drive every register directly, putting 2.7
# to 4.8 ns of insertion into every arc. A tree is then built in this session
# only, so that such early views carry an insertion like the routed slice's.
source $setting(PLATFORM_DIR)/setRC.tcl
set clock_net [[[ord::get_db_block] findBTerm clk] getNet]
if {[$clock_net getWire] ne "NULL"} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $setting(RCX_RULES)
    puts "views: $corner view from the routed slice"
} else {
    if {[llength [$clock_net getITerms]] > 64} {
        clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_L -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L}
    }
    estimate_parasitics -placement
    puts "views: $corner view from the placed slice, with an estimated tree"
}
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
# The model carries no source latency, which the top adds itself
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
write_timing_model -library_name ha_slice_$corner \
    [file join $::env(VIEWS_DIR) ha_slice_$corner.lib]
if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) ha_slice.lef]
}
