# ============================================================================
# slice_checks.tcl : slice floorplan, scan and cell list checks
# ============================================================================
#
# usage: CHECK_DB=placed.odb CHECK_SETTINGS=settings.tcl CHECK_APPROVED=approved.txt
#        [CHECK_ONLY="cells slvt"] openroad -no_init -exit slice_checks.tcl

source [file join [file dirname [info script]] .. .. flow common helpers.tcl]

# ---------------------------------------------------------------- limits
# Targets of the specification that sign-off does not measure.
set slvt_limit_pct        32.0
set utilisation_limit_pct 48.0
set aspect_ratio          1.6
set aspect_tolerance      0.01
set chain_count           4

# ---------------------------------------------------------------- inputs
foreach name {CHECK_DB CHECK_SETTINGS CHECK_APPROVED} {
    if {![info exists ::env($name)] || ![file readable $::env($name)]} {
        puts "FAIL setup: $name is not set or not readable"
        exit 1
    }
}
source $::env(CHECK_SETTINGS)
set only [expr {[info exists ::env(CHECK_ONLY)] ? $::env(CHECK_ONLY) : ""}]
foreach name $only {
    if {$name ni {cells slvt outline utilisation macros keepouts pins layers chains}} {
        puts "FAIL setup: no check named $name"
        exit 1
    }
}

set channel [open $::env(CHECK_APPROVED) r]
set approved [dict create]
foreach name [split [string trim [read $channel]] "\n"] {
    dict set approved $name 1
}
close $channel

read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set tech  [[ord::get_db] getTech]
set die   [$block getDieArea]
set core  [$block getCoreArea]
set macro_masters [lmap path $setting(ADDITIONAL_LEFS) {file rootname [file tail $path]}]

# ---------------------------------------------------------------- reporting
set failed {}
proc verdict {name ok detail} {
    if {$ok} {
        puts "PASS $name: $detail"
    } else {
        puts "FAIL $name: $detail"
        lappend ::failed $name
    }
}

proc wanted {name} {
    return [expr {$::only eq "" || $name in $::only}]
}

proc um {value} {
    return [helpers::um $::block $value]
}

proc is_spacer {master} {
    return [expr {[$master getType] eq "CORE_SPACER"}]
}

# ---------------------------------------------------------------- cells
if {[wanted cells]} {
    set outside {}
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        set name [$master getName]
        if {[$master isBlock] && $name in $macro_masters} continue
        if {![dict exists $approved $name]} {
            dict incr outside $name
        }
    }
    set listed [lmap {name count} $outside {format "%s (%d)" $name $count}]
    verdict cells [expr {![dict size $outside]}] \
        [expr {[dict size $outside] ? "outside the list: [join [lrange $listed 0 9] {, }]" \
                                     : "[llength [$block getInsts]] instances on the approved list"}]
}

# ---------------------------------------------------------------- SLVT share
if {[wanted slvt]} {
    set logic 0
    set slvt 0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [is_spacer $master] || [$master getType] in {CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} continue
        incr logic
        if {[string match *_ASAP7_75t_SL [$master getName]]} {
            incr slvt
        }
    }
    set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
    verdict slvt [expr {$logic > 0 && $share <= $slvt_limit_pct}] \
        [format "%d of %d logic instances SLVT (%.1f%%, limit %.0f%%)" $slvt $logic $share $slvt_limit_pct]
}

# ---------------------------------------------------------------- outline
if {[wanted outline]} {
    set site   [lindex [[lindex [$block getRows] 0] getSite] 0]
    set step_x [$site getWidth]
    set step_y [$site getHeight]
    set off_grid {}
    foreach {label box} [list die $die core $core] {
        foreach value [list [$box xMin] [$box xMax]] {
            if {$value % $step_x} { lappend off_grid "$label x [um $value]" }
        }
        foreach value [list [$box yMin] [$box yMax]] {
            if {$value % $step_y} { lappend off_grid "$label y [um $value]" }
        }
    }
    set ratio [expr {double([$die dx]) / [$die dy]}]
    verdict outline [expr {abs($ratio - $aspect_ratio) <= $aspect_tolerance && ![llength $off_grid]}] \
        [format "die %.3f x %.3f um, %.3f:1, %s" [um [$die dx]] [um [$die dy]] $ratio \
             [expr {[llength $off_grid] ? "off the site grid: [join $off_grid {, }]" : "die and core on the site grid"}]]
}

# ---------------------------------------------------------------- utilisation
if {[wanted utilisation]} {
    set area 0.0
    foreach inst [$block getInsts] {
        set master [$inst getMaster]
        if {[is_spacer $master]} continue
        set area [expr {$area + [um [$master getWidth]] * [um [$master getHeight]]}]
    }
    set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
    set percent [expr {100.0 * $area / $core_area}]
    verdict utilisation [expr {$percent <= $utilisation_limit_pct}] \
        [format "%.0f um2 of cells, taps and macros in %.0f um2 of core (%.1f%%, limit %.0f%%)" \
             $area $core_area $percent $utilisation_limit_pct]
}

# ---------------------------------------------------------------- macros
set macros {}
foreach inst [helpers::macros $block] {
    if {[[$inst getMaster] getName] in $macro_masters} { lappend macros $inst }
}

if {[wanted macros]} {
    set problems {}
    if {![llength $macros]} { lappend problems "no register file placed" }
    # place_macro lifts each register file onto the M4 tracks by a few nm, so
    # the stack counts as flush while no row would fit into a gap.
    set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
    set stack [lsort -command {apply {{a b} {expr {[[$a getBBox] yMin] - [[$b getBBox] yMin]}}}} $macros]
    set next_y [$core yMin]
    foreach inst $stack {
        set box [$inst getBBox]
        set name [$inst getName]
        if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
            lappend problems "$name is [$inst getPlacementStatus]"
        }
        if {[$inst getOrient] ne "MY"} {
            lappend problems "$name is [$inst getOrient], not MY"
        }
        if {[$box xMin] != [$core xMin]} {
            lappend problems "$name stands [um [expr {[$box xMin] - [$core xMin]}]] um off the west edge"
        }
        if {[$box yMin] < $next_y || [$box yMin] - $next_y >= $row_height} {
            lappend problems "$name starts at y [um [$box yMin]], not flush at [um $next_y]"
        }
        set next_y [$box yMax]

        # Signal pins must face the logic: on the instance's east edge.
        foreach iterm [$inst getITerms] {
            if {![$iterm isInputSignal] && ![$iterm isOutputSignal]} continue
            set pin_box [$iterm getBBox]
            if {[$pin_box xMax] != [$box xMax]} {
                lappend problems "$name pin [[$iterm getMTerm] getName] is not on its east edge"
                break
            }
        }
    }
    verdict macros [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join $problems {; }] \
                                   : "[llength $macros] register files stacked on the west edge, MY, pins east"}]
}

# ---------------------------------------------------------------- keep-outs
if {[wanted keepouts]} {
    set halo_x [helpers::dbu $block $setting(MACRO_ROWS_HALO_X)]
    set halo_y [helpers::dbu $block $setting(MACRO_ROWS_HALO_Y)]
    set intruders {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock] || ![$inst isPlaced]} continue
        set box [$inst getBBox]
        foreach macro $macros {
            set keep [$macro getBBox]
            if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x &&
                [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
                lappend intruders "[$inst getName] near [$macro getName]"
            }
        }
    }

    # The band east of the stack is held at half density for hold buffers.
    set band 0
    foreach blockage [$block getBlockages] {
        if {[$blockage getMaxDensity] <= 50 && [llength $macros]} {
            set east [tcl::mathfunc::max {*}[lmap macro $macros {[$macro getBBox] xMax}]]
            if {[[$blockage getBBox] xMin] == $east} { set band 1 }
        }
    }
    verdict keepouts [expr {![llength $intruders] && $band}] \
        [expr {[llength $intruders] ? "[llength $intruders] cells inside a halo: [join [lrange $intruders 0 4] {, }]" \
               : $band ? "halos of $setting(MACRO_ROWS_HALO_X) x $setting(MACRO_ROWS_HALO_Y) um clear, hold band present" \
                       : "no half-density band east of the register files"}]
}

# ---------------------------------------------------------------- pins
if {[wanted pins]} {
    set problems {}
    set middle [expr {([$die xMin] + [$die xMax]) / 2}]
    set positions {}
    foreach bterm [helpers::ordered_signal_ports $block] {
        set name [$bterm getName]
        set pins [$bterm getBPins]
        if {![llength $pins] || [[lindex $pins 0] getPlacementStatus] eq "NONE"} {
            lappend problems "$name is not placed"
            continue
        }
        set box [lindex [[lindex $pins 0] getBoxes] 0]
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {[$box yMax] != [$die yMax]} {
            lappend problems "$name is not on the north edge"
        }
        set west [expr {$x < $middle}]
        if {[$bterm getIoType] eq "OUTPUT" && $west} {
            lappend problems "output $name is in the west half"
        }
        if {[$bterm getIoType] ne "OUTPUT" && !$west} {
            lappend problems "input $name is in the east half"
        }
        lappend positions [list $x $name]
    }

    # Each bus runs west to east from bit 0, with no other pin among its bits.
    set sorted [lmap pair [lsort -integer -index 0 $positions] {lindex $pair 1}]
    set runs {}
    foreach name $sorted {
        lassign [helpers::split_port $name] bus bit
        dict lappend runs $bus $bit
    }
    set previous ""
    set seen {}
    foreach name $sorted {
        set bus [lindex [helpers::split_port $name] 0]
        if {$bus ne $previous && $bus in $seen} {
            lappend problems "bus $bus is split"
        }
        if {$bus ne $previous} { lappend seen $bus }
        set previous $bus
    }
    dict for {bus bits} $runs {
        if {[lindex $bits 0] != -1 && $bits ne [lsort -integer $bits]} {
            lappend problems "bus $bus is not in ascending order"
        }
    }
    set problems [lsort -unique $problems]
    verdict pins [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] \
                                   : "[llength $positions] signal pins north, inputs west, outputs east, buses in order"}]
}

# ---------------------------------------------------------------- routing layers
if {[wanted layers]} {
    set problems {}
    if {$setting(MIN_ROUTING_LAYER) ne "M2" || $setting(MAX_ROUTING_LAYER) ne "M6"} {
        lappend problems "flow routes $setting(MIN_ROUTING_LAYER) to $setting(MAX_ROUTING_LAYER)"
    }
    set top_level [[$tech findLayer M6] getRoutingLevel]
    foreach bterm [$block getBTerms] {
        foreach bpin [$bterm getBPins] {
            foreach box [$bpin getBoxes] {
                set level [[$box getTechLayer] getRoutingLevel]
                if {$level > $top_level} {
                    lappend problems "pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
                if {[$bterm getSigType] in {POWER GROUND} && [[$box getTechLayer] getName] ne "M6"} {
                    lappend problems "supply pin [$bterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    foreach net [$block getNets] {
        foreach swire [$net getSWires] {
            foreach box [$swire getWires] {
                if {[$box getTechLayer] ne "NULL" && [[$box getTechLayer] getRoutingLevel] > $top_level} {
                    lappend problems "[$net getName] strap on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    set problems [lsort -unique $problems]
    verdict layers [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] \
                                   : "signals M2 to M6, supply pins on M6, nothing above M6"}]
}

# ---------------------------------------------------------------- scan chains
if {[wanted chains]} {
    set problems {}
    set flops {}
    foreach inst [$block getInsts] {
        set name [[$inst getMaster] getName]
        if {[regexp {^SDF} $name]} {
            dict set flops [$inst getName] 0
        } elseif {[regexp {^(DFF|DHL|DLL)} $name]} {
            lappend problems "[$inst getName] ($name) is not a scan flop"
        }
    }

    set scan_ins {}
    set scan_outs {}
    foreach bterm [helpers::ordered_signal_ports $block] {
        switch [lindex [helpers::split_port [$bterm getName]] 0] {
            scan_in  { lappend scan_ins  [$bterm getName] }
            scan_out { lappend scan_outs [$bterm getName] }
        }
    }
    if {[llength $scan_ins] != $chain_count || [llength $scan_outs] != $chain_count} {
        lappend problems "[llength $scan_ins] scan inputs and [llength $scan_outs] outputs, not $chain_count"
    }

    set never_last [expr {[info exists ::env(CHECK_NEVER_LAST)] ? $::env(CHECK_NEVER_LAST) : ""}]
    set lengths {}
    foreach scan_in $scan_ins scan_out $scan_outs {
        if {$scan_out eq ""} continue
        set length 0
        lassign [helpers::driver_of [[$block findBTerm $scan_out] getNet]] kind object
        set first 1
        while {$kind eq "pin"} {
            set inst [$object getInst]
            set name [$inst getName]
            if {![dict exists $flops $name] || [[$object getMTerm] getName] ne "QN"} {
                lappend problems "$scan_out chain reaches [$inst getName]/[[$object getMTerm] getName]"
                break
            }
            if {[dict get $flops $name]} {
                lappend problems "$name is in two chains or a loop"
                break
            }
            if {$first} {
                foreach pattern $never_last {
                    if {[string match $pattern $name]} { lappend problems "$scan_out ends on $name" }
                }
                set first 0
            }
            dict set flops $name 1
            incr length
            lassign [helpers::driver_of [[$inst findITerm SI] getNet]] kind object
        }
        if {$kind eq "port" && [$object getName] ne $scan_in} {
            lappend problems "$scan_out chain starts at [$object getName], not $scan_in"
        } elseif {$kind eq "none"} {
            lappend problems "$scan_out chain is open after $length flops"
        }
        lappend lengths $length
    }

    set missing 0
    dict for {name seen} $flops {
        if {!$seen} { incr missing }
    }
    if {$missing} {
        lappend problems "$missing scan flops in no chain"
    }

    set enable_problems 0
    dict for {name seen} $flops {
        lassign [helpers::driver_of [[[$block findInst $name] findITerm SE] getNet]] kind object
        if {$kind ne "port" || [$object getName] ne "scan_en"} { incr enable_problems }
    }
    if {$enable_problems} {
        lappend problems "$enable_problems scan flops not enabled by scan_en"
    }

    if {[llength $lengths] && [tcl::mathfunc::max {*}$lengths] - [tcl::mathfunc::min {*}$lengths] > 1} {
        lappend problems "chain lengths $lengths are not balanced"
    }
    verdict chains [expr {![llength $problems]}] \
        [expr {[llength $problems] ? [join [lrange $problems 0 9] {; }] \
                                   : "[llength $lengths] chains of $lengths flops, every flop stitched, enabled by scan_en"}]
}

# ---------------------------------------------------------------- result
if {[llength $failed]} {
    puts "CHECKS FAIL: [join $failed {, }]"
    exit 1
}
puts "CHECKS PASS"
