# ============================================================================
# helpers.tcl : shared database queries for flow hooks and checks
# ============================================================================

namespace eval helpers {}

# ---------------------------------------------------------------- ports
# Bus name and bit of a port; a scalar port has bit -1.
proc helpers::split_port {name} {
    if {[regexp {^(.*)\[([0-9]+)\]$} $name -> bus bit]} {
        return [list $bus $bit]
    }
    return [list $name -1]
}

# Signal ports, buses in the order of their first port in the database and
# bits of each bus ascending.
proc helpers::ordered_signal_ports {block} {
    set buses {}
    foreach bterm [$block getBTerms] {
        if {[$bterm getSigType] in {POWER GROUND}} continue
        lassign [split_port [$bterm getName]] bus bit
        dict lappend buses $bus [list $bit $bterm]
    }
    set ordered {}
    dict for {bus bits} $buses {
        foreach pair [lsort -integer -index 0 $bits] {
            lappend ordered [lindex $pair 1]
        }
    }
    return $ordered
}

# ---------------------------------------------------------------- units
proc helpers::um {block value} {
    return [expr {double($value) / [$block getDbUnitsPerMicron]}]
}

proc helpers::dbu {block value} {
    return [expr {round($value * [$block getDbUnitsPerMicron])}]
}

# ---------------------------------------------------------------- instances
proc helpers::macros {block} {
    set found {}
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] isBlock]} {
            lappend found $inst
        }
    }
    return [lsort -command helpers::by_name $found]
}

proc helpers::by_name {first second} {
    return [string compare [$first getName] [$second getName]]
}

# ---------------------------------------------------------------- drivers
# The driver of a net, followed back through buffers and inverters, which the
# repair steps insert on chain, enable and clock nets: {port BTERM},
# {pin ITERM} or {none ""}.
proc helpers::driver_of {net} {
    for {set hops 0} {$net ne "NULL" && $hops < 64} {incr hops} {
        foreach bterm [$net getBTerms] {
            if {[$bterm getIoType] ne "OUTPUT"} { return [list port $bterm] }
        }
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source $iterm }
        }
        if {$source eq ""} { return [list none ""] }
        set inst [$source getInst]
        if {![regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
            return [list pin $source]
        }
        set net "NULL"
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} { set net [$iterm getNet] }
        }
    }
    return [list none ""]
}
