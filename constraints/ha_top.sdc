# ============================================================================
# ha_top.sdc : timing constraints of ha_top by mode
# ============================================================================

# Times in ps, capacitances in fF. Sign-off names the mode (func, shift or
# capture) in SIGNOFF_MODE. The implementation flow sets none and runs mode
# flow, which is func with scan_en left free, so that repair buffers the scan
# enable tree.
if {[info exists ::SIGNOFF_MODE]} {
    set mode $::SIGNOFF_MODE
} elseif {[info exists ::env(SIGNOFF_MODE)]} {
    set mode $::env(SIGNOFF_MODE)
} else {
    set mode flow
}
if {$mode ni {func shift capture flow}} {
    error "ha_top.sdc: unknown mode '$mode'"
}

# ============================================================================
# Clocks
# ============================================================================

if {$mode ni {shift capture}} {
    create_clock -name clk_core -period 1250  [get_ports clk_core]
    create_clock -name clk_reg  -period 10000 [get_ports clk_reg]

    # Both clock multiplexers select the functional clocks
    set_case_analysis 0 [get_ports test_mode]
}
if {$mode eq "func"} {
    # Every scan flop loads its functional input
    set_case_analysis 0 [get_ports scan_en]
}
if {$mode in {shift capture}} {
    create_clock -name clk_scan -period 10000 [get_ports clk_scan]

    # Both clock multiplexers select clk_scan
    set_case_analysis 1 [get_ports test_mode]

    # In shift every scan flop loads its scan input. Capture is the one
    # functional cycle of a pattern, on clk_scan.
    if {$mode eq "shift"} {
        set_case_analysis 1 [get_ports scan_en]
    } else {
        set_case_analysis 0 [get_ports scan_en]
    }

    # The register domain's registers and the register port count from that
    # domain's own tree. Its clock is clk_scan itself, so paths to and from
    # the core domain stay timed.
    create_generated_clock -name clk_scan_reg -source [get_ports clk_scan] \
        -divide_by 1 [get_pins u_clk_mux_reg.u_select/Y]
}

set_clock_uncertainty -setup 40 [all_clocks]
set_clock_uncertainty -hold  10 [all_clocks]

# ---------------------------------------------------------------- derates
set_timing_derate -early 0.95 -cell_delay -net_delay
set_timing_derate -late  1.05 -cell_delay -net_delay

# The register files inside the slices have a typical view only, so they
# take 10% each way. Their Liberty is loaded only for flat timing.
set register_files [get_lib_cells -quiet */fakeregfile_64x64]
if {[llength $register_files]} {
    set_timing_derate -early 0.90 -cell_delay $register_files
    set_timing_derate -late  1.10 -cell_delay $register_files
}

# ============================================================================
# Ports
# ============================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R -pin Y [all_inputs]
set_load 5 [all_outputs]

# The slices' chain outputs cross the whole top to the south edge. Without a
# limit at the ports, repair would leave those wires unbuffered.
set_max_transition 320 [all_outputs]

# The register domain's scan chain is the last of the 36
set reg_chain 35

# Port delays count from the mean clock arrival at the registers. The script
# that finds it belongs to the sign-off installation and lies beside the
# signoff command. Without it the budgets would count from the wrong edge, so
# the constraints stop.
set signoff_command [lindex [auto_execok signoff] 0]
if {$signoff_command eq ""} {
    error "ha_top.sdc: the signoff command is not installed"
}
while {[file type $signoff_command] eq "link"} {
    set signoff_command [file join [file dirname $signoff_command] [file readlink $signoff_command]]
}
set arrival_script [file join [file dirname [file dirname $signoff_command]] sdc.tcl]
if {![file exists $arrival_script]} {
    error "ha_top.sdc: $arrival_script is missing"
}
source $arrival_script

if {$mode ni {shift capture}} {

    # ------------------------------------------------------------ mesh stop
    set core_reference [at_mean_arrival clk_core]
    set mesh_inputs    [get_ports -filter "direction == input" mesh_*]
    set mesh_outputs   [get_ports -filter "direction == output" mesh_*]

    set_input_delay  {*}$core_reference -max 500 $mesh_inputs
    set_input_delay  {*}$core_reference -min 0   $mesh_inputs
    set_output_delay {*}$core_reference -max 550 $mesh_outputs
    set_output_delay {*}$core_reference -min 0   $mesh_outputs

    # ------------------------------------------------------------ scan ports
    # Nothing outside drives or samples them in this mode. Each is timed
    # against its chain's clock with a nominal tenth of the period outside.
    # The last chain runs on the register domain's tree: against clk_core
    # its output hold counted from a tree 240 ps later at FF (run R032).
    set scan_inputs  {}
    set scan_outputs {}
    foreach port [get_ports {scan_in* scan_out*}] {
        set name [get_full_name $port]
        if {$name eq "scan_in\[$reg_chain\]" || $name eq "scan_out\[$reg_chain\]"} continue
        if {[string match scan_in* $name]} {
            lappend scan_inputs $port
        } else {
            lappend scan_outputs $port
        }
    }
    set_input_delay  {*}$core_reference -max 125 $scan_inputs
    set_input_delay  {*}$core_reference -min 0   $scan_inputs
    set_output_delay {*}$core_reference -max 125 $scan_outputs
    set_output_delay {*}$core_reference -min 0   $scan_outputs

    # The flow leaves scan_en free, so that its net is buffered and the
    # shift paths get hold repair. The tester changes it only while the
    # chains are stopped, between shift at clk_scan (10 ns, eight core
    # periods) and capture, so the flow lets it arrive seven core periods
    # early, which gives its net eight periods and keeps hold at the launch
    # edge. A multicycle path would say the same, but the flow's write_sdc
    # drops its -to clock, and on the register domain it then moved hold by
    # 59 ns. Sign-off holds scan_en at 0 in func and times it against
    # clk_scan in shift, where this early arrival does not exist.
    if {$mode eq "flow"} {
        set_input_delay {*}$core_reference -max -8750 [get_ports scan_en]
        set_input_delay {*}$core_reference -min 0     [get_ports scan_en]
    }

    # ------------------------------------------------------------ register port
    set reg_reference [at_mean_arrival clk_reg]
    set reg_inputs    [get_ports -filter "direction == input" reg_*]
    set reg_outputs   [get_ports -filter "direction == output" reg_*]

    set_input_delay  {*}$reg_reference -max 4000 $reg_inputs
    set_input_delay  {*}$reg_reference -min 0    $reg_inputs
    set_output_delay {*}$reg_reference -max 4000 $reg_outputs
    set_output_delay {*}$reg_reference -min 0    $reg_outputs

    set reg_chain_input  [get_ports "scan_in\[$reg_chain\]"]
    set reg_chain_output [get_ports "scan_out\[$reg_chain\]"]
    set_input_delay  {*}$reg_reference -max 1000 $reg_chain_input
    set_input_delay  {*}$reg_reference -min 0    $reg_chain_input
    set_output_delay {*}$reg_reference -max 1000 $reg_chain_output
    set_output_delay {*}$reg_reference -min 0    $reg_chain_output

} else {

    # ------------------------------------------------------------ mesh stop and scan
    # In both test modes every data port is timed against clk_scan with the
    # register port's budget.
    set scan_reference [at_mean_arrival clk_scan]
    set data_inputs    {}
    set data_outputs   {}
    foreach port [get_ports {mesh_* scan_in* scan_out*}] {
        set name [get_full_name $port]
        if {$name eq "scan_in\[$reg_chain\]" || $name eq "scan_out\[$reg_chain\]"} continue
        if {[get_property $port direction] eq "input"} {
            lappend data_inputs $port
        } else {
            lappend data_outputs $port
        }
    }

    set_input_delay  {*}$scan_reference -max 4000 $data_inputs
    set_input_delay  {*}$scan_reference -min 0    $data_inputs
    set_output_delay {*}$scan_reference -max 4000 $data_outputs
    set_output_delay {*}$scan_reference -min 0    $data_outputs

    # ------------------------------------------------------------ register port
    # Its registers sit on the register domain's tree, so the port keeps its
    # 4 ns budget against that tree's mean arrival, as in func. Counted from
    # the core tree, its output hold would be short by the difference.
    set reg_reference [at_mean_arrival clk_scan_reg]
    set reg_inputs    [get_ports -filter "direction == input" reg_*]
    set reg_outputs   [get_ports -filter "direction == output" reg_*]

    set_input_delay  {*}$reg_reference -max 4000 $reg_inputs
    set_input_delay  {*}$reg_reference -min 0    $reg_inputs
    set_output_delay {*}$reg_reference -max 4000 $reg_outputs
    set_output_delay {*}$reg_reference -min 0    $reg_outputs

    # The register domain's chain shifts on the same tree
    set_input_delay  {*}$reg_reference -max 4000 [get_ports "scan_in\[$reg_chain\]"]
    set_input_delay  {*}$reg_reference -min 0    [get_ports "scan_in\[$reg_chain\]"]
    set_output_delay {*}$reg_reference -max 4000 [get_ports "scan_out\[$reg_chain\]"]
    set_output_delay {*}$reg_reference -min 0    [get_ports "scan_out\[$reg_chain\]"]
}

# ============================================================================
# Resets
# ============================================================================

# rst_core_n is asserted asynchronously. It clears the core reset synchronizer
# and the core-in-reset flag in clk_reg, and nothing else. Assertion is bounded
# to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_core_n]

# Release passes two synchronizer stages in either domain, so removal needs no
# hold check.
set_false_path -hold -from [get_ports rst_core_n]

# rst_reg_n is asserted asynchronously and clears only the register-domain
# reset synchronizer. Assertion is bounded to one core period.
set_max_delay 1250 -ignore_clock_latency -from [get_ports rst_reg_n]

# Release passes two synchronizer stages, so removal needs no hold check.
set_false_path -hold -from [get_ports rst_reg_n]

# ============================================================================
# Crossings between clk_reg and clk_core
# ============================================================================

if {$mode ni {shift capture}} {

    set request_level [get_cells {u_reg_cdc.request$*}]
    set request_first [get_cells {u_reg_cdc.u_request_sync.first_stage$*}]
    set command       [get_cells {u_reg_cdc.access_write$* u_reg_cdc.access_addr* u_reg_cdc.access_wdata*}]
    set ack_level     [get_cells {u_reg_cdc.core_acknowledge$*}]
    set ack_first     [get_cells {u_reg_cdc.u_acknowledge_sync.first_stage$*}]
    set core_rdata    [get_cells {u_reg_cdc.core_rdata*}]
    set reg_rdata     [get_cells {u_reg_cdc.reg_rdata*}]

    # The request level is held until acknowledged and enters clk_core through
    # a two-stage synchronizer. The bound keeps its arrival within one core
    # period of the command it announces.
    set_max_delay 1250 -ignore_clock_latency -from $request_level -to $request_first

    # The synchronizer resolves the level, so it needs no hold check.
    set_false_path -hold -from $request_level -to $request_first

    # The command (write flag, address, write data) is loaded with the request
    # and held until acknowledged. clk_core reads it two edges after the request
    # is sampled at the earliest, which the bound of one core period keeps clear.
    set_max_delay 1250 -ignore_clock_latency -from $command -to [get_clocks clk_core]

    # The command is stable whenever clk_core reads it, so it needs no hold check.
    set_false_path -hold -from $command -to [get_clocks clk_core]

    # The acknowledge level enters clk_reg through a two-stage synchronizer,
    # which the core-in-reset flag clears. Bounded to one core period.
    set_max_delay 1250 -ignore_clock_latency -from $ack_level -to $ack_first

    # The synchronizer resolves the level, so it needs no hold check.
    set_false_path -hold -from $ack_level -to $ack_first

    # The read data is loaded in clk_core with the acknowledge and captured in
    # clk_reg only after the acknowledge has passed its synchronizer, at least
    # one clk_reg period later. Bounded to one core period.
    set_max_delay 1250 -ignore_clock_latency -from $core_rdata -to $reg_rdata

    # The read data is stable when clk_reg captures it, so it needs no hold
    # check.
    set_false_path -hold -from $core_rdata -to $reg_rdata
}

# ============================================================================
# Paths between the domains in shift
# ============================================================================

if {$mode eq "shift"} {
    set register_domain [all_registers -clock clk_scan_reg]
    set core_domain     [lmap register [all_registers -clock clk_scan] {
        if {$register in $register_domain} continue
        set register
    }]

    # Hold is cut between the two trees. No chain crosses a domain, and
    # scan_en at 1 holds every scan flop on its scan input and every clock
    # gate open, so a path from one domain to the other ends only on a D
    # input or gate enable that is ignored while the chains shift. make
    # check-shift-domains lists each such endpoint and fails on any other.
    # Setup stays timed. In capture those inputs load, so the paths keep
    # their hold check there.
    set_false_path -hold -from $register_domain -to $core_domain
    set_false_path -hold -from $core_domain -to $register_domain
}
