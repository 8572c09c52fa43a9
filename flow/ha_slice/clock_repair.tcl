# ============================================================================
# clock_repair.tcl : constraints again, then repair on the built tree
# ============================================================================

# The port budgets count from the registers' mean clock arrival, which exists
# only once the tree is built. The flow no longer knows its SDC here, so the
# path comes under a name of the slice's own.
set ::clock_tree_built 1
read_sdc $::env(SLICE_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# ---------------------------------------------------------------- repair
repair_timing_helper

# ---------------------------------------------------------------- port-retimed flops
# The reset and the participant mask leave the flop beside the pin about 60
# ps of setup by their budget, under the setup margin, so the repair above
# cannot add hold delay there (run R017). Each such D input that is short of
# the hold margin gets a buffer of its own, up to three in a row, which the
# later repairs must keep.
set retimed_loads [get_pins {rst_q_n$*/D u_cfg.participants*/D}]
for {set pass 0} {$pass < 3} {incr pass} {
    set short {}
    foreach pin $retimed_loads {
        if {[get_property $pin slack_min] < $::env(HOLD_SLACK_MARGIN)} {
            lappend short $pin
        }
    }
    if {![llength $short]} break
    foreach pin $short {
        set name port_hold_${pass}_[llength [get_cells -quiet port_hold_*]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -buffer_name $name
        set_dont_touch [get_cells $name]
    }
    estimate_parasitics -placement
    puts "port hold: pass $pass buffered [llength $short] retimed inputs"
}

detailed_placement
check_placement -verbose
estimate_parasitics -placement

# ---------------------------------------------------------------- report
report_clock_skew
report_worst_slack -max
report_worst_slack -min
report_tns
