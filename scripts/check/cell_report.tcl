# ============================================================================
# cell_report.tcl : masters of a signed layout against the cell list
# ============================================================================
#
# usage: REPORT_DB=final.odb REPORT_APPROVED=approved.txt REPORT_MACROS="names"
#        REPORT_OUT=cells.txt openroad -no_init -exit cell_report.tcl

set slvt_limit_pct 32.0

# ---------------------------------------------------------------- inputs
foreach name {REPORT_DB REPORT_APPROVED REPORT_OUT} {
    if {![info exists ::env($name)] || ($name ne "REPORT_OUT" && ![file readable $::env($name)])} {
        puts "CELLS FAIL setup: $name is not set or not readable"
        exit 1
    }
}
set macros [expr {[info exists ::env(REPORT_MACROS)] ? $::env(REPORT_MACROS) : ""}]

set channel [open $::env(REPORT_APPROVED)]
set approved [dict create]
foreach name [split [string trim [read $channel]] \n] {
    dict set approved $name 1
}
close $channel
if {[dict size $approved] < 100} {
    puts "CELLS FAIL setup: $::env(REPORT_APPROVED) holds [dict size $approved] cells"
    exit 1
}

read_db $::env(REPORT_DB)
set block [ord::get_db_block]

# ---------------------------------------------------------------- masters
# Hardened blocks (the register file, the slice under the top) are no
# library cells, and each carries its own report.
set counts [dict create]
foreach inst [$block getInsts] {
    dict incr counts [[$inst getMaster] getName]
}

set rows {}
set outside {}
set logic 0
set slvt 0
foreach name [lsort [dict keys $counts]] {
    set count  [dict get $counts $name]
    set master [[ord::get_db] findMaster $name]
    set type   [$master getType]
    if {[$master isBlock]} {
        set class block
        set verdict [expr {$name in $macros ? "hardened block" : "OUTSIDE THE LIST"}]
    } else {
        set class [dict get {R RVT L LVT SL SLVT SRAM SRAM} \
                       [lindex [regexp -inline {_ASAP7_75t_(R|L|SL|SRAM)$} $name] 1]]
        set verdict [expr {[dict exists $approved $name] ? "approved" : "OUTSIDE THE LIST"}]
    }
    if {[string match OUTSIDE* $verdict]} {
        dict set outside $name $count
    }

    # The share counts logic cells only, as the flow's SLVT check does
    if {$class ne "block" && $type ni {CORE_SPACER CORE_WELLTAP CORE_TIEHIGH CORE_TIELOW}} {
        incr logic $count
        if {$class eq "SLVT"} {
            incr slvt $count
        }
    }
    lappend rows [format "%-32s %-6s %-14s %8d  %s" $name $class [string tolower $type] $count $verdict]
}
set share [expr {$logic ? 100.0 * $slvt / $logic : 0.0}]
set instances [llength [$block getInsts]]

# ---------------------------------------------------------------- report
set report [open $::env(REPORT_OUT) w]
puts $report "Cell list report of [$block getName]"
puts $report "Layout: [file tail $::env(REPORT_DB)], approved list: [dict size $approved] cells"
puts $report ""
puts $report [format "%-32s %-6s %-14s %8s  %s" master class type count verdict]
puts $report [join $rows \n]
puts $report ""
puts $report [format "%d masters, %d instances" [dict size $counts] $instances]
puts $report [format "SLVT share: %d of %d logic instances (%.1f%%, limit %.0f%%)" \
                  $slvt $logic $share $slvt_limit_pct]
if {[dict size $outside]} {
    set names [lmap {name count} $outside {format "%s (%d)" $name $count}]
    set count [tcl::mathop::+ {*}[dict values $outside]]
    puts $report "$count [expr {$count == 1 ? "instance lies" : "instances lie"}] outside the approved list:\
                  [join $names {, }]"
} else {
    puts $report "No instance lies outside the approved list."
}
close $report

# ---------------------------------------------------------------- verdict
if {[dict size $outside]} {
    puts "CELLS FAIL [$block getName]: outside the list: [join [dict keys $outside] {, }]"
    exit 1
}
if {$share > $slvt_limit_pct} {
    puts [format "CELLS FAIL %s: SLVT share %.1f%% over %.0f%%" [$block getName] $share $slvt_limit_pct]
    exit 1
}
puts [format "CELLS PASS %s: %d instances of %d masters on the list, SLVT %.1f%%" \
          [$block getName] $instances [dict size $counts] $share]
