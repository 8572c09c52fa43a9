# ============================================================================
# flow_guard.tcl : placed database refused on constraint or supply faults
# ============================================================================
#
# usage: GUARD_DB=placed.odb GUARD_SDC=x.sdc GUARD_MODE=func|shift|flow
#        GUARD_SETTINGS=settings.tcl openroad -no_init -exit flow_guard.tcl

source [file join [file dirname [info script]] .. .. flow common helpers.tcl]

foreach name {GUARD_DB GUARD_SDC GUARD_MODE GUARD_SETTINGS} {
    if {![info exists ::env($name)]} {
        puts "GUARD FAIL setup: $name is not set"
        exit 1
    }
}
source $::env(GUARD_SETTINGS)
set mode $::env(GUARD_MODE)

set failed {}
proc refuse {what} {
    puts "GUARD FAIL $::mode: $what"
    lappend ::failed $what
}

# ---------------------------------------------------------------- design
source $setting(PLATFORM_DIR)/liberty_suppressions.tcl
define_corners slow fast
foreach corner {slow fast} {
    foreach path $setting([string toupper $corner]_LIB_FILES) {
        read_liberty -corner $corner $path
    }
}
read_db $::env(GUARD_DB)
set block [ord::get_db_block]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- supplies
set open_supplies 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        set type [[$iterm getMTerm] getSigType]
        if {$type ni {POWER GROUND}} continue
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] ne $type} {
            if {$open_supplies < 5} {
                refuse "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $type net"
            }
            incr open_supplies
        }
    }
}
if {$open_supplies} {
    refuse "$open_supplies supply pins in all are not on a supply net"
}
foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} continue
    if {[catch {check_power_grid -net [$net getName]} message]} {
        refuse "grid of [$net getName]: $message"
    }
}

# ---------------------------------------------------------------- macros
set grid [[[ord::get_db] getTech] getManufacturingGrid]
set placed_macros {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM FIXED LOCKED}} {
        refuse "macro $name is [$inst getPlacementStatus]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] ||
        [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        refuse "macro $name leaves the core"
    }
    lassign [$inst getOrigin] x y
    if {$x % $grid || $y % $grid} {
        refuse "macro $name is off the manufacturing grid"
    }
    foreach other $placed_macros {
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            refuse "macro $name overlaps [$other getName]"
        }
    }
    lappend placed_macros $inst
}

# ---------------------------------------------------------------- constraints
# Every warning while the constraints are read counts, since each one means
# that a name matched nothing or a command was refused.
set sdc_warnings {}
rename ::sta::sta_warn ::sta::guard_sta_warn
proc ::sta::sta_warn {id message} {
    lappend ::sdc_warnings "STA-$id $message"
    ::sta::guard_sta_warn $id $message
}
if {$mode ne "flow"} {
    set ::SIGNOFF_MODE $mode
}
if {[catch {read_sdc $::env(GUARD_SDC)} message]} {
    refuse "constraints not read: $message"
}
rename ::sta::sta_warn ""
rename ::sta::guard_sta_warn ::sta::sta_warn
foreach warning $sdc_warnings {
    refuse "constraint warning: $warning"
}

# ---------------------------------------------------------------- endpoints
source $setting(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement
with_output_to_variable report {
    check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
}

# With the scan enable held at 1, OpenSTA passes no clock edge through a
# clock gate, so the registers behind one are left untimed in shift mode, and
# so is the scan input that such a register feeds. Sign-off times them; here
# they are counted and excused, and only other unconstrained endpoints fail.
proc gated_register {inst} {
    set clock_pin [expr {$inst eq "NULL" ? "NULL" : [$inst findITerm CLK]}]
    if {$clock_pin eq "NULL"} { return 0 }
    lassign [helpers::driver_of [$clock_pin getNet]] kind object
    return [expr {$kind eq "pin" && [string match ICG* [[[$object getInst] getMaster] getName]]}]
}

set excused 0
set problems {}
foreach line [split $report "\n"] {
    set line [string trim $line]
    if {$line eq "" || [string match "Warning: There are *" $line]} continue
    if {$mode eq "shift" && [regexp {^(.*)/([A-Za-z0-9_]+)$} $line -> name pin]} {
        set inst [$block findInst [string map {[ \\[ ] \\]} $name]]
        set gated [gated_register $inst]
        if {!$gated && $pin eq "SI"} {
            lassign [helpers::driver_of [[$inst findITerm SI] getNet]] kind object
            set gated [expr {$kind eq "pin" && [gated_register [$object getInst]]}]
        }
        if {$gated} {
            incr excused
            continue
        }
    }
    lappend problems $line
}
if {[llength $problems]} {
    refuse "check_setup: [llength $problems] findings, first [lindex $problems 0]"
}
if {$excused} {
    puts "guard $mode: $excused endpoints behind clock gates left to sign-off"
}

# ---------------------------------------------------------------- result
if {[llength $failed]} {
    puts "GUARD FAIL: $mode, [llength $failed] faults"
    exit 1
}
puts "GUARD PASS: $mode"
