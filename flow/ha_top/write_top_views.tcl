# ============================================================================
# write_top_views.tcl : top abstract and timing view for one corner and mode
# ============================================================================

# Run once per corner and mode (VIEW_CORNER slow, typical or fast, VIEW_MODE
# func, shift or capture), so that each timing view holds one corner's arcs and one
# mode's clocks. The slow func session also writes the LEF.
foreach name {VIEW_CORNER VIEW_MODE VIEW_SETTINGS VIEW_SLICE_VIEWS TOP_DB TOP_SDC TOP_SPEF VIEWS_DIR} {
    if {![info exists ::env($name)]} {
        error "write_top_views: $name is not set"
    }
}
source $::env(VIEW_SETTINGS)
set corner $::env(VIEW_CORNER)
set mode   $::env(VIEW_MODE)
set slice_lib [file join $::env(VIEW_SLICE_VIEWS) ha_slice_$corner.lib]
switch -- $corner {
    slow    { set libraries $setting(WC_NLDM_LIB_FILES) }
    fast    { set libraries $setting(BC_NLDM_LIB_FILES) }
    typical { set libraries $setting(TC_NLDM_LIB_FILES) }
    default { error "write_top_views: unknown corner $corner" }
}
if {$mode ni {func shift capture}} {
    error "write_top_views: unknown mode $mode"
}

# ---------------------------------------------------------------- design
foreach path [concat $libraries [list $slice_lib]] {
    read_liberty $path
}
read_db $::env(TOP_DB)

# The sign-off extraction of this corner, with its own divider
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $::env(TOP_SPEF)] 1]
read_spef $::env(TOP_SPEF)
sta::set_path_divider /

# ---------------------------------------------------------------- constraints
# The mode's constraints without their port drivers, which the parent adds
# itself (see write_views.tcl for why the global name is replaced). The
# port budgets count from the built tree, as in sign-off.
set ::SIGNOFF_MODE $mode
set ::clock_tree_built 1
rename ::set_driving_cell ::views_set_driving_cell
proc ::set_driving_cell {args} {}
read_sdc $::env(TOP_SDC)
rename ::set_driving_cell {}
rename ::views_set_driving_cell ::set_driving_cell
set_propagated_clock [all_clocks]

# ---------------------------------------------------------------- views
# The model carries no source latency, which the parent adds itself
set_clock_latency -source 0 [all_clocks]

file mkdir $::env(VIEWS_DIR)
set view_lib [file join $::env(VIEWS_DIR) ha_top_${mode}_$corner.lib]
write_timing_model -library_name ha_top_${mode}_$corner $view_lib

# ---------------------------------------------------------------- transition limit
# As in the slice's views, every input pin gets the kit's 320 ps limit,
# because the model's scalar checks hold only for sharp edges.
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

# ---------------------------------------------------------------- abstract
# M9 holds nothing but the supply straps, which are the pins, so its
# obstruction is dropped. Left in, it would cover the straps that the bumps
# land on. M8 keeps its obstruction, because its straps are no pins.
if {$corner eq "slow" && $mode eq "func"} {
    set lef_path [file join $::env(VIEWS_DIR) ha_top.lef]
    write_abstract_lef -bloat_occupied_layers $lef_path

    set lef_file [open $lef_path]
    set lines {}
    set obstruction 0
    set dropped 0
    foreach line [split [read $lef_file] \n] {
        if {[regexp {^\s*OBS\s*$} $line]} {
            set obstruction 1
        } elseif {$obstruction && [regexp {^\s*END\s*$} $line]} {
            set obstruction 0
        }
        if {$obstruction && [regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer]} {
            set dropped [expr {$layer eq "M9"}]
        }
        if {$obstruction && $dropped} continue
        lappend lines $line
    }
    close $lef_file
    set lef_file [open $lef_path w]
    puts -nonewline $lef_file [join $lines \n]
    close $lef_file
}
