# ============================================================================
# ha_slice.sdc : slice constraints, modes func and shift
# ============================================================================

# Times in ps, capacitances in fF.

# ---------------------------------------------------------------- mode
# SIGNOFF_MODE selects the mode. The flow leaves it unset, so it times the
# core clock with scan_en free and repairs hold on the shift paths too.
if {[info exists ::SIGNOFF_MODE]} {
    set slice_mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set slice_mode $::env(SIGNOFF_MODE)
} else {
    set slice_mode flow
}
if {$slice_mode ni {func shift flow}} {
    error "ha_slice.sdc: unknown SIGNOFF_MODE '$slice_mode'"
}

# ---------------------------------------------------------------- clocks
if {$slice_mode ne "shift"} {
    create_clock -name clk_core -period 1250 [get_ports clk]
    set slice_clock clk_core
} else {
    create_clock -name clk_scan -period 10000 [get_ports clk]
    set slice_clock clk_scan
}
set_clock_uncertainty -setup 40 [get_clocks $slice_clock]
set_clock_uncertainty -hold 10 [get_clocks $slice_clock]

# ---------------------------------------------------------------- derates
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late  -cell_delay 1.05
set_timing_derate -early -net_delay  0.95
set_timing_derate -late  -net_delay  1.05

# The register file has a typical view only, so it is derated twice as much.
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late  -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# ---------------------------------------------------------------- case analysis
# The functional mode never shifts, so the scan enable is tied off there.
if {$slice_mode eq "func"} {
    set_case_analysis 0 [get_ports scan_en]
}

# Shift mode times only the chains, which need the scan enable held high.
if {$slice_mode eq "shift"} {
    set_case_analysis 1 [get_ports scan_en]
}

# ---------------------------------------------------------------- port electrical
set slice_inputs  [all_inputs -no_clocks]
set slice_outputs [all_outputs]

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [concat $slice_inputs $slice_outputs]

# ---------------------------------------------------------------- port budgets
# Each port gets half the period. The top's steering and skid registers sit
# in its north band, up to about 450 um of wire from a slice in the second
# row, and that wire with its repeaters takes the other half.

# Budgets count from the mean clock arrival, measured by the script that
# ships beside the sign-off command. The constraints stop where it is missing.
if {[info exists ::env(SIGNOFF_SDC_TCL)]} {
    set slice_arrival_script $::env(SIGNOFF_SDC_TCL)
} else {
    set slice_signoff [auto_execok signoff]
    while {$slice_signoff ne "" && [file type $slice_signoff] eq "link"} {
        set slice_signoff [file join [file dirname $slice_signoff] [file readlink $slice_signoff]]
    }
    set slice_arrival_script [file join [file dirname [file dirname $slice_signoff]] sdc.tcl]
}
if {![file readable $slice_arrival_script]} {
    error "ha_slice.sdc: sdc.tcl of the sign-off tool is not installed"
}
source $slice_arrival_script
set slice_outside [at_mean_arrival $slice_clock]

set_input_delay  {*}$slice_outside -max 625 $slice_inputs
set_input_delay  {*}$slice_outside -min 0   $slice_inputs

# The reset and the participant mask each enter one flop beside the pin, and
# come from the top's south edge, the furthest of its sources. They get 940
# ps outside the slice and leave 310 ps for that flop's hold buffers and the
# flow's setup margin.
set slice_retimed [get_ports {rst_n cfg_participants*}]
set_input_delay  {*}$slice_outside -max 940 $slice_retimed
set_output_delay {*}$slice_outside -max 625 $slice_outputs
set_output_delay {*}$slice_outside -min 0   $slice_outputs
