# ============================================================================
# handoff_load.tcl : hand-off views loaded by the tools that use them
# ============================================================================
#
# usage: LOAD_PART=views   LOAD_DIR=handoff/NAME LOAD_NAME=NAME LOAD_TECH_LEF=tech.lef
#                          openroad -no_init -exit handoff_load.tcl
#        LOAD_PART=netlist LOAD_DIR=handoff/NAME LOAD_NAME=NAME LOAD_CORNER=slow LOAD_MODE=func
#                          LOAD_LIBS="kit and sub-block Liberty" sta -no_init -exit handoff_load.tcl

set corners {slow typical fast}

proc fail {message} {
    puts "LOAD FAIL $::env(LOAD_NAME) $::env(LOAD_PART): $message"
    exit 1
}

foreach name {LOAD_PART LOAD_DIR LOAD_NAME} {
    if {![info exists ::env($name)]} {
        puts "LOAD FAIL setup: $name is not set"
        exit 1
    }
}
set name $::env(LOAD_NAME)
set dir  $::env(LOAD_DIR)

proc view {suffix} {
    set path [file join $::dir $::name$suffix]
    if {![file readable $path]} {
        fail "[file tail $path] is missing"
    }
    return $path
}

proc read_text {path} {
    set channel [open $path]
    set text [read $channel]
    close $channel
    return $text
}

# ---------------------------------------------------------------- LEF and Liberty pins
# {pin {direction use}} of every pin of the abstract
proc lef_pins {path} {
    set pins {}
    set pin ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*PIN\s+(\S+)} $line -> pin]} {
            set direction ""
        } elseif {$pin ne "" && [regexp {^\s*DIRECTION\s+(\S+)} $line -> direction]} {
        } elseif {$pin ne "" && [regexp {^\s*USE\s+(\S+)} $line -> use]} {
            dict set pins $pin [list [string tolower $direction] $use]
        } elseif {$pin ne "" && [regexp {^\s*END\s+(\S+)\s*$} $line -> ended] && $ended eq $pin} {
            set pin ""
        }
    }
    return $pins
}

# Pins with their directions, and the arcs as "pin related timing_type"
proc liberty_pins {path} {
    set pins {}
    set arcs {}
    set pin ""
    set related ""
    foreach line [split [read_text $path] \n] {
        if {[regexp {^\s*bus\s*\(} $line]} {
            set pin ""
        } elseif {[regexp {^\s*pin\s*\(\s*"?([^")]+)"?\s*\)} $line -> pin]} {
            set pin [string map {\\ ""} $pin]
        } elseif {$pin ne "" && [regexp {^\s*direction\s*:\s*(\w+)} $line -> direction]} {
            dict set pins $pin $direction
        } elseif {[regexp {^\s*timing\s*\(} $line]} {
            set related ""
            set type combinational
        } elseif {[regexp {^\s*related_pin\s*:\s*"?([^";]+)"?} $line -> related]} {
        } elseif {[regexp {^\s*timing_type\s*:\s*"?(\w+)"?} $line -> type]} {
        } elseif {$related ne "" && [regexp {^\s*(cell_rise|cell_fall|rise_constraint|fall_constraint)\s*\(} $line]} {
            lappend arcs "$pin $related $type"
            set related ""
        }
    }
    return [list $pins [lsort -unique $arcs]]
}

# ============================================================================
# LEF and Liberty under a parent netlist
# ============================================================================

if {$::env(LOAD_PART) eq "views"} {
    set lef [view .lef]
    set lef_pins [lef_pins $lef]
    set signal_pins [dict filter $lef_pins script {pin shape} {
        expr {[lindex $shape 1] ni {POWER GROUND}}
    }]
    if {![dict size $signal_pins]} {
        fail "the abstract has no signal pin"
    }

    # Each corner's model must hold every pin of the abstract and the same
    # arcs as the others.
    set first ""
    foreach corner $corners {
        lassign [liberty_pins [view _$corner.lib]] lib_pins arcs
        foreach pin [dict keys $lef_pins] {
            if {![dict exists $lib_pins $pin]} {
                fail "pin $pin of the abstract is missing in the $corner model"
            }
        }
        foreach pin [dict keys $lib_pins] {
            if {![dict exists $lef_pins $pin]} {
                fail "pin $pin of the $corner model is missing in the abstract"
            }
        }
        if {![llength $arcs]} {
            fail "the $corner model has no arc"
        }
        if {$first eq ""} {
            set first $corner
            set first_arcs $arcs
        } elseif {$arcs ne $first_arcs} {
            set missing [concat [lmap arc $first_arcs { if {$arc in $arcs} continue; set arc }] \
                                [lmap arc $arcs { if {$arc in $first_arcs} continue; set arc }]]
            fail "arcs differ between the $first and $corner models: [lrange $missing 0 4]"
        }
    }

    # Parent netlist: the block with every pin on a port of the same name
    set buses {}
    foreach {pin shape} $signal_pins {
        set direction [lindex $shape 0]
        if {[regexp {^(.*)\[([0-9]+)\]$} $pin -> bus bit]} {
            set width [expr {[dict exists $buses $bus] ? max([lindex [dict get $buses $bus] 1], $bit + 1) : $bit + 1}]
            dict set buses $bus [list $direction $width]
        } else {
            dict set buses $pin [list $direction 0]
        }
    }
    set parent_path [file join $dir load parent.v]
    file mkdir [file dirname $parent_path]
    set parent [open $parent_path w]
    puts $parent "module ${name}_parent ("
    puts $parent "    [join [dict keys $buses] {, }]"
    puts $parent ");"
    dict for {bus shape} $buses {
        lassign $shape direction width
        puts $parent [format "    %s %s%s;" $direction [expr {$width ? "\[[expr {$width - 1}]:0\] " : ""}] $bus]
    }
    puts $parent "    $name u_block ("
    puts $parent "        [join [lmap bus [dict keys $buses] {format ".%s(%s)" $bus $bus}] ",\n        "]"
    puts $parent "    );"
    puts $parent "endmodule"
    close $parent

    # Load in the placer and timer, one timing scene per corner
    read_lef $::env(LOAD_TECH_LEF)
    read_lef $lef
    define_corners {*}$corners
    foreach corner $corners {
        read_liberty -corner $corner [view _$corner.lib]
    }
    read_verilog $parent_path
    link_design ${name}_parent

    set inst [[ord::get_db_block] findInst u_block]
    if {$inst eq "NULL" || [[$inst getMaster] getName] ne $name} {
        fail "the parent holds no $name"
    }
    foreach iterm [$inst getITerms] {
        if {[[$iterm getMTerm] getSigType] ni {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            fail "pin [[$iterm getMTerm] getName] is left unconnected in the parent"
        }
    }

    # Every corner must time the block: clocks on its clock pins and each
    # corner's worst path through it.
    set clocks [lmap pin [dict keys $signal_pins] {
        if {![regexp {^clk} $pin]} continue
        set pin
    }]
    if {![llength $clocks]} {
        fail "no clock pin"
    }
    foreach clock $clocks {
        create_clock -name $clock -period 1250 [get_ports $clock]
    }
    set_input_delay 0 -clock [lindex $clocks 0] [all_inputs -no_clocks]
    set_output_delay 0 -clock [lindex $clocks 0] [all_outputs]
    foreach corner $corners {
        set paths [find_timing_paths -scenes $corner -path_delay min_max]
        if {[llength $paths] < 2} {
            fail "the $corner corner times no path through the block"
        }
    }
    puts "LOAD PASS $name views: [dict size $signal_pins] signal pins in the abstract and in each of\
          [llength $corners] models, [llength $first_arcs] arcs each, linked under ${name}_parent"
    exit 0
}

# ============================================================================
# Netlist with its extraction and constraints
# ============================================================================

if {$::env(LOAD_PART) eq "netlist"} {
    foreach variable {LOAD_CORNER LOAD_MODE LOAD_LIBS} {
        if {![info exists ::env($variable)]} {
            fail "$variable is not set"
        }
    }
    set corner $::env(LOAD_CORNER)
    set mode   $::env(LOAD_MODE)
    set netlist [view .sim.v]
    set spef    [view _$corner.spef]
    set sdc     [view _$mode.sdc]

    # The kit's Liberty gives some output pins a timing group of their own
    suppress_msg 1212
    foreach path $::env(LOAD_LIBS) {
        read_liberty $path
    }
    read_verilog $netlist
    link_design $name

    sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
    read_spef $spef
    sta::set_path_divider /
    read_sdc $sdc

    # Every port of the abstract must be a port of the netlist
    if {[file readable [file join $dir $name.lef]]} {
        dict for {pin shape} [lef_pins [file join $dir $name.lef]] {
            if {[lindex $shape 1] ni {POWER GROUND} && [get_ports -quiet $pin] eq ""} {
                fail "pin $pin of the abstract is missing in the netlist"
            }
        }
    }
    if {![llength [all_clocks]]} {
        fail "$mode defines no clock"
    }
    # Each search frees the paths of the one before, so every slack is read
    # at once. The search gives one path per group, in the order of the
    # groups, so it is sorted to give the worst over every group.
    set slacks {}
    foreach side {max min} {
        set path [lindex [find_timing_paths -path_delay $side -sort_by_slack] 0]
        if {$path eq ""} {
            fail "no timed path in $mode at $corner"
        }
        lappend slacks [get_property $path slack]
    }
    puts [format "LOAD PASS %s netlist %s %s: clocks %s, worst setup %.1f, hold %.1f" \
              $name $mode $corner [lmap clock [all_clocks] {sta::get_name $clock}] {*}$slacks]
    exit 0
}

fail "no part named $::env(LOAD_PART)"
