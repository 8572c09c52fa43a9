# ============================================================================
# top_layers.tcl : signals up to M7, M8 and M9 for power only
# ============================================================================

set problems {}

# Flow setting
set file [open [file join $project_dir flow ha_top config.mk]]
set config [read $file]
close $file
if {![regexp -line {^export\s+MAX_ROUTING_LAYER\s*\??=\s*(\S+)} $config -> top_layer] || $top_layer ne "M7"} {
    lappend problems "config.mk does not set MAX_ROUTING_LAYER to M7"
}

# Top ports
foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} continue
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [$box getTechLayer]
            if {[$layer getRoutingLevel] > 7} {
                lappend problems "port [$bterm getName] on [$layer getName]"
            }
        }
    }
}

# Slice abstract: signal pins up to M6
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] ne "ha_slice"} continue
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] {
                if {[[$box getTechLayer] getRoutingLevel] > 6} {
                    lappend problems "slice pin [$mterm getName] on [[$box getTechLayer] getName]"
                }
            }
        }
    }
    break
}

# Special wiring: M8 and M9 carry supplies only, and both carry both supplies
set supply_layers [dict create]
foreach net [$block getNets] {
    set supply [expr {[$net getSigType] in {POWER GROUND}}]
    foreach swire [$net getSWires] {
        foreach box [$swire getWires] {
            set layer [$box getTechLayer]
            if {$layer eq "NULL"} continue
            set level [$layer getRoutingLevel]
            if {$level >= 8 && !$supply} {
                lappend problems "signal net [$net getName] on [$layer getName]"
            }
            if {$level >= 8 && $supply} {
                dict set supply_layers "[$net getName] [$layer getName]" 1
            }
        }
    }
}
foreach net {VDD VSS} {
    foreach layer {M8 M9} {
        if {![dict exists $supply_layers "$net $layer"]} {
            lappend problems "no $net strap on $layer"
        }
    }
}

verdict layers [expr {![llength $problems]}] \
    [expr {[llength $problems] ? [join [lrange $problems 0 4] "; "] : "ports to M7, slice pins to M6, M8 and M9 supplies only"}]
