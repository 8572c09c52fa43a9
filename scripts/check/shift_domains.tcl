# ============================================================================
# shift_domains.tcl : endpoints between the top's clock domains in shift
# ============================================================================
#
# usage: SHIFT_DB=final.odb SHIFT_SETTINGS=settings.tcl [SHIFT_SDC=ha_top.sdc]
#        [SHIFT_LIST=endpoints.txt] openroad -no_init -exit shift_domains.tcl
#
# SHIFT_LIST receives every endpoint with its direction and class.

proc fail {message} {
    puts "SHIFT DOMAINS FAIL $message"
    exit 1
}

foreach name {SHIFT_DB SHIFT_SETTINGS} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        fail "setup: $name is not set"
    }
}
set sdc [expr {[info exists ::env(SHIFT_SDC)] ? $::env(SHIFT_SDC) : "constraints/ha_top.sdc"}]
foreach path [list $::env(SHIFT_DB) $::env(SHIFT_SETTINGS) $sdc] {
    if {![file readable $path]} {
        fail "setup: $path is missing"
    }
}
source $::env(SHIFT_SETTINGS)

# ---------------------------------------------------------------- design
source $setting(PLATFORM_DIR)/liberty_suppressions.tcl
foreach path $setting(SLOW_LIB_FILES) {
    read_liberty $path
}
read_db $::env(SHIFT_DB)

# ---------------------------------------------------------------- constraints
set ::SIGNOFF_MODE shift
set ::clock_tree_built 1
if {[catch {read_sdc $sdc} message]} {
    fail "setup: $sdc: $message"
}

# ---------------------------------------------------------------- domains
# A domain is every register that its functional clock port reaches through
# its multiplexer and tree. The register domain's multiplexer takes its test
# clock from the core tree, so the core port's trace ends at that
# multiplexer. Macros are kept, since a path into a slice is one that this
# check cannot clear.
set registers {}
foreach register [all_registers] {
    dict set registers $register {}
}
foreach port {clk_core clk_reg} {
    set domain($port) {}
    set reached [get_fanout -from [get_ports $port] -flat -only_cells -trace_arcs all]
    if {$port eq "clk_core"} {
        set beyond [get_fanout -from [get_pins u_clk_mux_reg.u_select/Y] -flat -only_cells -trace_arcs all]
        set reached [lmap cell $reached {
            if {$cell in $beyond} continue
            set cell
        }]
    }
    foreach cell $reached {
        if {[dict exists $registers $cell]} {
            dict set domain($port) $cell {}
            dict lappend registers $cell $port
        }
    }
    puts [format "domain    %-8s %5d registers" $port [dict size $domain($port)]]
}
dict for {register ports} $registers {
    if {[llength $ports] != 1} {
        fail "[get_full_name $register] is clocked by [llength $ports] of the two trees"
    }
}

# ---------------------------------------------------------------- endpoint classes
# The kit's scan flops (D, SI, SE) load SI while SE is 1, and its clock
# gates (ENA, SE) pass the clock while SE is 1.
proc has_pins {cell names} {
    foreach name $names {
        if {[$cell find_liberty_port $name] eq "NULL"} {
            return 0
        }
    }
    return 1
}

# The cells that drive the pin, without its own instance and the top
proc drivers {pin} {
    set skipped [list [$pin instance] [sta::top_instance]]
    return [lmap cell [get_fanin -to $pin -flat -only_cells -trace_arcs all] {
        if {$cell in $skipped} continue
        set cell
    }]
}

# Why the pin is not held at 1 by scan_en through buffers, or "" if it is
proc held_by_scan_en {pin} {
    if {[sta::pin_sim_logic_value $pin] ne "1"} {
        return "[get_full_name $pin] is not at 1 in shift"
    }
    foreach cell [drivers $pin] {
        set view [$cell liberty_cell]
        if {$view eq "NULL" || ![$view is_buffer]} {
            return "[get_full_name $pin] is driven through [get_full_name $cell]"
        }
    }
    set sources [get_fanin -to $pin -flat -startpoints_only -trace_arcs all]
    if {[llength $sources] != 1 || [get_full_name [lindex $sources 0]] ne "scan_en"} {
        return "[get_full_name $pin] is driven from [lmap source $sources {get_full_name $source}]"
    }
    return ""
}

proc tied_high {pin} {
    set cells [drivers $pin]
    if {[llength $cells] != 1 || [sta::pin_sim_logic_value $pin] ne "1"} {
        return 0
    }
    set view [[lindex $cells 0] liberty_cell]
    return [expr {$view ne "NULL" && [string match TIEHI* [get_name $view]]}]
}

# The endpoint's class, or "other: reason"
proc classify {pin} {
    set cell [[$pin instance] liberty_cell]
    if {$cell eq "NULL"} {
        return "other: [get_full_name $pin] has no Liberty view"
    }
    set instance [get_full_name [$pin instance]]
    set name     [get_name [$pin port]]
    if {$name eq "D" && [has_pins $cell {D SI SE}]} {
        set reason [held_by_scan_en [get_pins $instance/SE]]
        if {$reason eq ""} {
            return "scan flop D, deselected by scan_en on SE"
        }
        return "other: $reason"
    }
    if {$name eq "ENA" && [has_pins $cell {CLK ENA SE GCLK}]} {
        set test_enable [get_pins $instance/SE]
        if {[tied_high $test_enable]} {
            return "clock-gate enable, test enable tied high"
        }
        set reason [held_by_scan_en $test_enable]
        if {$reason eq ""} {
            return "clock-gate enable, overridden by scan_en on SE"
        }
        return "other: $reason"
    }
    return "other: [get_full_name $pin] is pin $name of [get_name $cell]"
}

# ---------------------------------------------------------------- endpoints
set classes {}
set others  {}
set listed  {}
foreach direction {{clk_reg clk_core} {clk_core clk_reg}} {
    lassign $direction from to
    set launch {}
    foreach register [dict keys $domain($from)] {
        lappend launch {*}[get_pins -quiet -of_objects $register -filter "direction == output"]
    }
    set ends [get_fanout -from $launch -flat -endpoints_only -trace_arcs all]
    set reached 0
    foreach pin $ends {
        if {![dict exists $domain($to) [$pin instance]]} continue
        incr reached
        set class [classify $pin]
        dict incr classes $class
        lappend listed "$from\t$to\t[get_full_name $pin]\t$class"
        if {[string match other:* $class]} {
            lappend others "$from to $to, [string range $class 7 end]"
        }
    }
    set timed [sta::find_timing_paths -path_delay min \
                   -from [dict keys $domain($from)] -to [dict keys $domain($to)] \
                   -group_path_count 1000000 -endpoint_path_count 1]
    puts [format "paths     %-8s to %-8s %5d endpoints, %d with hold timed" \
              $from $to $reached [llength $timed]]
}

# ---------------------------------------------------------------- verdict
if {[info exists ::env(SHIFT_LIST)] && $::env(SHIFT_LIST) ne ""} {
    set list [open $::env(SHIFT_LIST) w]
    puts $list [join $listed \n]
    close $list
}
set total 0
dict for {class count} $classes {
    if {[string match other:* $class]} continue
    puts [format "class     %5d  %s" $count $class]
    incr total $count
}
foreach other [lrange $others 0 19] {
    puts "other     $other"
}
if {[llength $others]} {
    fail "[llength $others] endpoints between the domains are not deselected in shift"
}
if {$total == 0} {
    fail "no endpoint between the domains was found"
}
puts "SHIFT DOMAINS PASS $total endpoints between the domains, each deselected in shift"
