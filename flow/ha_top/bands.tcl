# ============================================================================
# bands.tcl : steering and merge north, register block south
# ============================================================================

# Global placement holds every cell of the top in one of two fences, and
# global_place.tcl removes them again. A cell joins the band of the registers
# or ports it drives, found by tracing back from their inputs. The register
# block is traced first, so that logic it shares goes south. Clock
# multiplexers, reset synchronizers and tie cells stay free near their pins.
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- band outlines
set slice_south [$core yMax]
set slice_north [$core yMin]
set slice_inputs {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] ne "ha_slice"} continue
    set box [$inst getBBox]
    set slice_south [expr {min($slice_south, [$box yMin])}]
    set slice_north [expr {max($slice_north, [$box yMax])}]
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            lappend slice_inputs $iterm
        }
    }
}

# Each band takes the full rows beyond the slices and their halo
set north_edge [$core yMax]
set south_edge [$core yMin]
foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] >= $slice_north} {
        set north_edge [expr {min($north_edge, [$box yMin])}]
    }
    if {[$box yMax] <= $slice_south} {
        set south_edge [expr {max($south_edge, [$box yMax])}]
    }
}
set outlines [dict create \
    north [list [$core xMin] $north_edge [$core xMax] [$core yMax]] \
    south [list [$core xMin] [$core yMin] [$core xMax] $south_edge]]

# ---------------------------------------------------------------- seeds
proc band_sequential {inst} {
    regexp {^(DFF|SDF|ASYNC|DHL|DLL|ICG)} [[$inst getMaster] getName]
}

set free_patterns {u_clk_mux_* u_rst_sync_*}
set south_patterns {u_regs.* u_reg_cdc.*}

array set band {}
set seeds [dict create north {} south {}]
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] ne "CORE"} continue
    set name [$inst getName]
    set free 0
    foreach pattern $free_patterns {
        if {[string match $pattern $name]} { set free 1 }
    }
    if {$free || ![band_sequential $inst]} continue

    set side north
    foreach pattern $south_patterns {
        if {[string match $pattern $name]} { set side south }
    }
    set band($name) $side
    foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal]} {
            dict lappend seeds $side $iterm
        }
    }
}
foreach bterm [$block getBTerms] {
    if {[$bterm getIoType] ne "OUTPUT" || [$bterm getNet] eq "NULL"} continue
    set side [expr {[string match reg_* [$bterm getName]] ? "south" : "north"}]
    foreach iterm [[$bterm getNet] getITerms] {
        if {[$iterm isOutputSignal]} {
            dict lappend seeds $side $iterm
        }
    }
}
dict lappend seeds north {*}$slice_inputs

# ---------------------------------------------------------------- trace back through logic
# Each net is visited once per band, since the clock and scan enable nets
# reach every register.
foreach side {south north} {
    set pending [dict get $seeds $side]
    array unset visited
    for {set next 0} {$next < [llength $pending]} {incr next} {
        set net [[lindex $pending $next] getNet]
        if {$net eq "NULL" || [$net getSigType] ni {SIGNAL CLOCK}} continue
        if {[info exists visited([$net getId])]} continue
        set visited([$net getId]) 1
        foreach driver [$net getITerms] {
            if {![$driver isOutputSignal]} continue
            set inst [$driver getInst]
            set name [$inst getName]
            if {[info exists band($name)] || [[$inst getMaster] isBlock]} continue
            if {[band_sequential $inst] || [string match TIE* [[$inst getMaster] getName]]} continue
            set free 0
            foreach pattern $free_patterns {
                if {[string match $pattern $name]} { set free 1 }
            }
            if {$free} continue
            set band($name) $side
            foreach input [$inst getITerms] {
                if {[$input isInputSignal]} {
                    lappend pending $input
                }
            }
        }
    }
}

# ---------------------------------------------------------------- fences
dict for {side box} $outlines {
    set region [odb::dbRegion_create $block ${side}_band]
    odb::dbBox_create $region {*}$box
    set group [odb::dbGroup_create $region ${side}_band]
    set count 0
    foreach {name member} [array get band] {
        if {$member eq $side} {
            $group addInst [$block findInst $name]
            incr count
        }
    }
    puts "bands: $count cells fenced in the $side band"
}
