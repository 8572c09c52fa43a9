# ============================================================================
# scan.tcl : scan flop swap and chain stitching
# ============================================================================

source [file join [file dirname [info script]] helpers.tcl]

namespace eval scan {}

# ---------------------------------------------------------------- swap
# Replaces every DFFHQNx* by SDFHx1 of the same threshold. D, CLK and QN keep
# their nets, SE goes to the enable port and SI stays open until stitching.
# The masters differ in their pins, so each flop is rebuilt under its name.
proc scan::swap {block enable_port} {
    set db [ord::get_db]
    set enable [[$block findBTerm $enable_port] getNet]
    if {$enable eq "NULL"} {
        error "scan::swap: port $enable_port drives no net"
    }

    set swapped 0
    foreach inst [$block getInsts] {
        set master [[$inst getMaster] getName]
        if {![regexp {^DFFHQNx[0-9]+_ASAP7_75t_(.+)$} $master -> flavour]} continue
        set target [$db findMaster SDFHx1_ASAP7_75t_$flavour]
        if {$flavour ni {R L} || $target eq "NULL"} {
            error "scan::swap: [$inst getName] is a $master, which has no approved scan twin"
        }

        set name [$inst getName]
        set nets {}
        foreach pin {CLK D QN} {
            dict set nets $pin [[$inst findITerm $pin] getNet]
        }
        odb::dbInst_destroy $inst

        set scan [odb::dbInst_create $block $target $name]
        dict for {pin net} $nets {
            if {$net ne "NULL"} {
                [$scan findITerm $pin] connect $net
            }
        }
        [$scan findITerm SE] connect $enable
        incr swapped
    }
    puts "scan: $swapped flops swapped for SDFHx1"
    return $swapped
}

# ---------------------------------------------------------------- members
proc scan::flops {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[$inst findITerm SI] ne "NULL" && [$inst findITerm SE] ne "NULL"} {
            lappend found $inst
        }
    }
    return $found
}

proc scan::centre {inst} {
    set box [$inst getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# ---------------------------------------------------------------- order
# Flops in bands of the given height, alternating east and west, from north
# to south (down) or from south to north (up).
proc scan::serpentine {flops band direction} {
    set bands {}
    foreach inst $flops {
        lassign [centre $inst] x y
        dict lappend bands [expr {$y / $band}] [list $x $inst]
    }
    set rows [lsort -integer [dict keys $bands]]
    if {$direction eq "down"} {
        set rows [lreverse $rows]
    }
    set ordered {}
    set eastward 1
    foreach row $rows {
        set sorted [lsort -integer -index 0 [dict get $bands $row]]
        if {!$eastward} {
            set sorted [lreverse $sorted]
        }
        foreach pair $sorted {
            lappend ordered [lindex $pair 1]
        }
        set eastward [expr {!$eastward}]
    }
    return $ordered
}

# Chain k takes the k-th strip of flops from the west, all strips equal to
# one flop. Each chain runs south through the west half of its strip and
# back north through the east half, so both its ends lie at the north edge.
proc scan::order {block flops count} {
    set band [helpers::dbu $block 1.08]
    set by_x {}
    foreach inst $flops {
        lappend by_x [list [lindex [centre $inst] 0] $inst]
    }
    set by_x [lsort -integer -index 0 $by_x]

    set chains {}
    set total [llength $by_x]
    for {set k 0} {$k < $count} {incr k} {
        set first [expr {($k * $total) / $count}]
        set last  [expr {(($k + 1) * $total) / $count - 1}]
        set strip [lmap pair [lrange $by_x $first $last] {lindex $pair 1}]
        set half  [expr {[llength $strip] / 2}]
        set chain [concat [serpentine [lrange $strip 0 [expr {$half - 1}]] $band down] \
                          [serpentine [lrange $strip $half end] $band up]]
        lappend chains $chain
    }
    return $chains
}

# ---------------------------------------------------------------- wiring
# Removes the buffers, inverters and tie cells that drive only this net.
proc scan::drop_dead_driver {net} {
    if {$net eq "NULL" || [llength [$net getBTerms]]} return
    set driver ""
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
        } else {
            return
        }
    }
    if {$driver eq ""} {
        odb::dbNet_destroy $net
        return
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal]} { lappend inputs $iterm }
    }
    if {[llength $inputs] > 1} return
    set upstream [expr {[llength $inputs] ? [[lindex $inputs 0] getNet] : "NULL"}]
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    drop_dead_driver $upstream
}

# The net that a chain input should load: past the port's own buffer if it
# drives nothing else.
proc scan::input_net {bterm} {
    set net [$bterm getNet]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend loads $iterm }
    }
    if {[llength $loads] == 1} {
        set inst [[lindex $loads 0] getInst]
        if {[string match BUF* [[$inst getMaster] getName]]} {
            foreach iterm [$inst getITerms] {
                if {[$iterm isOutputSignal]} { return [$iterm getNet] }
            }
        }
    }
    return $net
}

# The port buffers were placed before the chains were joined, so a scan
# output gets its own buffer beside its pin. Detailed placement legalizes it.
proc scan::buffer_output {block bterm} {
    set master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
    set name   [string map {[ _ ] {}} [$bterm getName]]
    set buffer [odb::dbInst_create $block $master ${name}_buffer]
    set net    [$bterm getNet]
    set port   [odb::dbNet_create $block ${name}_port]
    $bterm disconnect
    $bterm connect $port
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $port

    set pin  [[lindex [$bterm getBPins] 0] getBBox]
    set core [$block getCoreArea]
    set x [expr {min(max([$pin xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
    set y [expr {min(max([$pin yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
}

# ---------------------------------------------------------------- stitch
# Whether a flop may end a chain: it matches none of never_last (such as a
# synchronizer's first stage) and, where last_from is given, one of those.
proc scan::fits_last {inst never_last last_from} {
    set name [$inst getName]
    foreach pattern $never_last {
        if {[string match $pattern $name]} { return 0 }
    }
    if {![llength $last_from]} { return 1 }
    foreach pattern $last_from {
        if {[string match $pattern $name]} { return 1 }
    }
    return 0
}

# Stitches one chain per scan input, in order, to the scan output of the same
# index. Each chain ends on the flop nearest its end that fits_last allows.
proc scan::stitch {block scan_ins scan_outs flops {never_last {}} {last_from {}}} {
    if {[llength $scan_ins] != [llength $scan_outs] || ![llength $scan_ins]} {
        error "scan::stitch: [llength $scan_ins] inputs against [llength $scan_outs] outputs"
    }
    set stitched {}
    foreach chain [order $block $flops [llength $scan_ins]] scan_in $scan_ins scan_out $scan_outs {
        for {set index [expr {[llength $chain] - 1}]} {$index >= 0} {incr index -1} {
            if {[fits_last [lindex $chain $index] $never_last $last_from]} break
        }
        if {$index < 0} {
            error "scan::stitch: no flop of the chain at [$scan_in getName] may end it"
        }
        set chain [concat [lreplace $chain $index $index] [list [lindex $chain $index]]]

        set previous [input_net $scan_in]
        foreach inst $chain {
            set si [$inst findITerm SI]
            if {[$si getNet] ne "NULL"} {
                $si disconnect
            }
            $si connect $previous
            set previous [[$inst findITerm QN] getNet]
            if {$previous eq "NULL"} {
                set previous [odb::dbNet_create $block "scan_[$inst getName]_QN"]
                [$inst findITerm QN] connect $previous
            }
        }

        set old [$scan_out getNet]
        if {$old ne $previous} {
            $scan_out disconnect
            drop_dead_driver $old
            $scan_out connect $previous
            buffer_output $block $scan_out
        }
        puts "scan: [$scan_in getName] -> [llength $chain] flops -> [$scan_out getName]"
        lappend stitched $chain
    }
    return $stitched
}
