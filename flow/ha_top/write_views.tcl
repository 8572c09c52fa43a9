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
# again. read_sdc runs each line at global level, where set_driving_cell is an
# alias that follows the command it was imported from, so the global name is
# the one replaced. The flow mode leaves scan_en free, so the model keeps the
# scan arcs that the top's shift mode times.
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(SLICE_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell

file mkdir $::env(VIEWS_DIR)
set view_sdc [file join $::env(VIEWS_DIR) ha_slice_$corner.sdc]
write_sdc $view_sdc
set sdc_file [open $view_sdc]
set driven [regexp set_driving_cell [read $sdc_file]]
close $sdc_file
if {$driven} {
    error "write_views: a port driver is left in $view_sdc"
}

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

    # The extraction fills the database only. Timing reads it back from a
    # SPEF file, or every net would count as a bare pin load.
    set spef [file join $::env(VIEWS_DIR) ha_slice_$corner.spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
    if {[[sta::find_net [$clock_net getName]] wire_capacitance [sta::cmd_scene] max] <= 0} {
        error "write_views: the extracted wires are not annotated"
    }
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

set view_lib [file join $::env(VIEWS_DIR) ha_slice_$corner.lib]
write_timing_model -library_name ha_slice_$corner $view_lib

# ---------------------------------------------------------------- transition limit
# The model's checks and clock insertion hold only for the sharp edges that
# the slice was timed with, so every input pin gets the kit's 320 ps limit.
# The top's slew check then covers the wires into the slice, which the
# model's scalar checks cannot see.
set lib_file [open $view_lib]
set lines {}
set input 0
foreach line [split [read $lib_file] \n] {
    lappend lines $line
    if {[regexp {^\s*direction : input;} $line]} {
        set input 1
    } elseif {$input && [regexp {^(\s*)capacitance : } $line -> indent]} {
        lappend lines "${indent}max_transition : 320;"
        set input 0
    }
}
close $lib_file
set lib_file [open $view_lib w]
puts -nonewline $lib_file [join $lines \n]
close $lib_file

if {$corner eq "slow"} {
    write_abstract_lef -bloat_occupied_layers [file join $::env(VIEWS_DIR) ha_slice.lef]
}
