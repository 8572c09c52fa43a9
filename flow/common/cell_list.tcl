#!/usr/bin/env tclsh
# ============================================================================
# cell_list.tcl : approved ASAP7 cell list from the installed Liberty
# ============================================================================
#
# usage: tclsh cell_list.tcl PLATFORM_DIR OUT_DIR

if {[llength $argv] != 2} {
    puts stderr "usage: tclsh cell_list.tcl PLATFORM_DIR OUT_DIR"
    exit 2
}
lassign $argv platform_dir out_dir

# ---------------------------------------------------------------- settings
# The slow corner carries every cell of each library, so one corner gives the
# names and pins of all of them.
set liberty_glob  [file join $platform_dir lib NLDM asap7sc7p5t_*_SS_*.lib*]
set lef_glob      [file join $platform_dir lef asap7sc7p5t_28_*_1x_*.lef]
set max_inputs    4

# These flops are approved but have no scan twin (SDFH and SDFL have QN only
# and no asynchronous reset), so the flow must never map a register onto them.
set no_scan_twin  {^DFFHQx4$ ^DFFLQx4$ ^DFFASRHQNx1$ ^DFFHQN[HV][0-9]}

# ---------------------------------------------------------------- reading
proc threshold_of {name} {
    if {[regexp {_ASAP7_75t_(R|L|SL|SRAM)$} $name -> tag]} {
        return [dict get {R RVT L LVT SL SLVT SRAM SRAM} $tag]
    }
    return ""
}

# Only the lines that name a group or a direction are kept, which makes the
# Liberty small enough to read line by line.
proc read_liberty_outline {path} {
    set groups {^\s*(cell|pin|bus|pg_pin|ff|ff_bank|latch|latch_bank|statetable)\s*\(}
    return [exec zcat -f $path | grep -E "$groups|direction\\s*:|clock_gating_integrated_cell"]
}

proc read_text {path} {
    set channel [open $path r]
    set text [read $channel]
    close $channel
    return $text
}

# ---------------------------------------------------------------- Liberty
set liberty_files [lsort [glob -nocomplain $liberty_glob]]
if {![llength $liberty_files]} {
    puts stderr "cell_list: no Liberty files match $liberty_glob"
    exit 1
}

set cells [dict create]
foreach path $liberty_files {
    set cell ""
    set pin ""
    foreach line [split [read_liberty_outline $path] "\n"] {
        if {[regexp {^\s*cell\s*\(\s*"?([A-Za-z0-9_]+)"?\s*\)} $line -> cell]} {
            dict set cells $cell inputs 0
            dict set cells $cell sequential 0
            dict set cells $cell library [file tail $path]
            set pin ""
        } elseif {$cell eq ""} {
            continue
        } elseif {[regexp {^\s*(pin|bus|pg_pin)\s*\(} $line -> kind]} {
            set pin $kind
        } elseif {$pin in {pin bus} && [regexp {^\s*direction\s*:\s*input\s*;} $line]} {
            dict set cells $cell inputs [expr {[dict get $cells $cell inputs] + 1}]
            set pin ""
        } elseif {[regexp {^\s*(ff|ff_bank|latch|latch_bank|statetable)\s*\(} $line]
                  || [regexp {^\s*clock_gating_integrated_cell\s*:} $line]} {
            dict set cells $cell sequential 1
        }
    }
}

# ---------------------------------------------------------------- LEF
# Cells that only the LEF knows, and the LEF classes that mark physical-only
# cells (tap, fill, decap, tie).
set physical [dict create]
foreach path [lsort [glob -nocomplain $lef_glob]] {
    set macro ""
    foreach line [split [read_text $path] "\n"] {
        if {[regexp {^MACRO\s+(\S+)} $line -> macro]} continue
        if {$macro ne "" && [regexp {^\s*CLASS\s+([^;]+);} $line -> class]} {
            set class [string trim $class]
            if {[regexp {^CORE (SPACER|WELLTAP|TIEHIGH|TIELOW|ANTENNACELL)$|^ENDCAP} $class]} {
                dict set physical $macro $class
            }
            if {![dict exists $cells $macro]} {
                dict set cells $macro inputs 0
                dict set cells $macro sequential 0
                dict set cells $macro library [file tail $path]
            }
            set macro ""
        }
    }
}

# ---------------------------------------------------------------- verdicts
set approved {}
set dont_use {}
set table [list [join {cell threshold kind inputs verdict reason} "\t"]]
foreach cell [lsort [dict keys $cells]] {
    set threshold [threshold_of $cell]
    set inputs [dict get $cells $cell inputs]
    set sequential [dict get $cells $cell sequential]
    if {[dict exists $physical $cell]} {
        set kind physical
    } elseif {$sequential} {
        set kind sequential
    } else {
        set kind combinational
    }

    set reason ""
    if {$threshold eq ""} {
        set reason "no threshold flavour in the name"
    } elseif {$threshold eq "SRAM"} {
        set reason "SRAM threshold library"
    } elseif {$kind eq "physical"} {
        set reason ""
    } elseif {[regexp {xp[0-9]+_ASAP7_75t_} $cell]} {
        set reason "drive below x1"
    } elseif {$kind eq "sequential" && $threshold eq "SLVT"} {
        set reason "SLVT flop, latch or clock gate"
    } elseif {$kind eq "combinational" && $inputs > $max_inputs} {
        set reason "$inputs inputs"
    }

    if {$reason eq ""} {
        lappend approved $cell
        set verdict approved
        set twinless 0
        regexp {^(.*)_ASAP7_75t_} $cell -> base
        foreach pattern $no_scan_twin {
            if {[regexp $pattern $base]} { set twinless 1 }
        }
        if {$twinless && $kind eq "sequential"} {
            lappend dont_use $cell
            set verdict "approved, not used"
            set reason "no scan twin"
        }
    } else {
        lappend dont_use $cell
        set verdict withdrawn
    }
    lappend table [join [list $cell $threshold $kind $inputs $verdict $reason] "\t"]
}

# ---------------------------------------------------------------- outputs
file mkdir $out_dir
foreach {name lines} [list approved.txt $approved dont_use.txt $dont_use cells.tsv $table] {
    set channel [open [file join $out_dir $name] w]
    puts $channel [join $lines "\n"]
    close $channel
}
puts "cell_list: [dict size $cells] installed, [llength $approved] approved,\
      [llength $dont_use] in DONT_USE_CELLS"
