# ============================================================================
# eco_outside_mask.tcl : outside-mask record entered into the routed top
# ============================================================================
#
# usage: EDIT_SETTINGS=settings.tcl EDIT_DB=final.odb EDIT_REFERENCE=synth.v
#        EDIT_DIR=folder openroad -exit eco_outside_mask.tcl

foreach name {EDIT_SETTINGS EDIT_DB EDIT_REFERENCE EDIT_DIR} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
        error "edit: $name is not set"
    }
}
source $::env(EDIT_SETTINGS)
set started [clock seconds]

read_db $::env(EDIT_DB)
set block [ord::get_db_block]
set db    [ord::get_db]

# ---------------------------------------------------------------- registers
# Registers keep their synthesized names through the flow, with the cell
# suffix after the dollar sign. The reference netlist must hold exactly one
# register that the released layout lacks, the flag, and lack none. A few
# registers have only a generated number, which synthesis of the patched RTL
# gives out afresh, so those are compared by count.
proc register_key {name} {
    return [string map {\\ ""} [lindex [split $name \$] 0]]
}

set registers [dict create]
foreach inst [$block getInsts] {
    if {[string match "SDFH*" [[$inst getMaster] getName]]} {
        dict set registers [register_key [$inst getName]] $inst
    }
}

set reference [dict create]
set netlist [open $::env(EDIT_REFERENCE)]
while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*DFFHQN\S*\s+\\?(\S+)\s+\(} $line -> name]} {
        dict set reference [register_key $name] $name
    }
}
close $netlist

set added {}
set numbered 0
dict for {key name} $reference {
    if {[regexp {^_\d+_$} $key]} {
        incr numbered
    } elseif {![dict exists $registers $key]} {
        lappend added $key
    }
}
set lost {}
dict for {key inst} $registers {
    if {[regexp {^_\d+_$} $key]} {
        incr numbered -1
    } elseif {![dict exists $reference $key]} {
        lappend lost $key
    }
}
if {$added ne {u_regs.outside_mask} || $lost ne {} || $numbered != 0} {
    error "edit: the reference adds {$added} and drops {$lost} ($numbered numbered), not the flag alone"
}
set flag_name [dict get $reference u_regs.outside_mask]
puts "edit: [dict size $registers] registers match the reference, the flag is $flag_name"

# The read data edit below holds only for a register that loads on
# access_valid and has no reset of its own.
foreach bit {3 8 9} {
    set name [dict get $reference u_reg_cdc.core_rdata\[$bit\]]
    if {![string match {*$_DFFE_PP_} $name]} {
        error "edit: $name is not a plain enabled register"
    }
}

proc register {key} {
    if {![dict exists $::registers $key]} {
        error "edit: no register $key"
    }
    return [dict get $::registers $key]
}

proc pin_net {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "edit: [$inst getName]/$pin is not connected"
    }
    return $net
}

# ---------------------------------------------------------------- nearest copy
# A leaf is taken from the copy of its signal, the source net or a net
# behind non-inverting buffers of it, whose driver lies nearest the point.
# A buffer that feeds only scan inputs belongs to a chain and is passed by.
proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return $iterm }
    }
    return ""
}

proc feeds_logic {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] ne "SI"} {
            return 1
        }
    }
    return 0
}

proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    set queue [list $net]
    while {[llength $queue]} {
        set queue [lassign $queue current]
        set driver [driver_of $current]
        if {$driver ne ""} {
            lassign [[$driver getInst] getLocation] dx dy
            set distance [expr {abs($dx - $x) + abs($dy - $y)}]
            if {$distance < $best_distance} {
                set best $current
                set best_distance $distance
            }
        }
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [regexp {^BUFx} [[$inst getMaster] getName]]} {
                set output [[$inst findITerm Y] getNet]
                if {[feeds_logic $output]} {
                    lappend queue $output
                }
            }
        }
    }
    return $best
}

# ---------------------------------------------------------------- places
proc centre {pattern} {
    set count 0
    set sum_x 0
    set sum_y 0
    foreach inst [$::block getInsts] {
        if {[string match $pattern [$inst getName]]} {
            lassign [$inst getLocation] x y
            incr count
            incr sum_x $x
            incr sum_y $y
        }
    }
    if {$count == 0} {
        error "edit: nothing matches $pattern"
    }
    return [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
}

set mask_place   [centre {u_regs.participants*}]
set decode_place [centre {u_reg_cdc.access_addr*}]
set access_place [centre {u_reg_cdc.u_request_sync.q*}]
set read_place   [centre {u_reg_cdc.core_rdata*}]
set flag_place   [[register u_regs.bad_address] getLocation]

# ---------------------------------------------------------------- edit
# Fill is taken out for the new cells, every start cell is locked so that
# only new cells move, and the global router keeps every other route.
remove_fillers
foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
    }
}

set layers $setting(MIN_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER)
set_global_routing_layer_adjustment $layers 0.25
set_routing_layers -signal $layers -clock $setting(MIN_CLK_ROUTING_LAYER)-$setting(MAX_ROUTING_LAYER)
global_route -start_incremental

proc net_signatures {block} {
    set signatures [dict create]
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} continue
        set pins {}
        foreach iterm [$net getITerms] {
            set inst [$iterm getInst]
            lappend pins [list [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
                              [[$inst getMaster] getName]]
        }
        dict set signatures [$net getName] [lsort $pins]
    }
    return $signatures
}
set before [net_signatures $block]

# A new cell drives a new net named after it. Its inputs are nets, and each
# is joined at the cell's place.
set new_cells 0
proc cell {master name place args} {
    set inst [odb::dbInst_create $::block [$::db findMaster $master] eco1_$name]
    if {$inst eq "NULL"} {
        error "edit: cannot create eco1_$name of $master"
    }
    lassign $place x y
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    foreach {pin net} $args {
        [$inst findITerm $pin] connect $net
    }
    set output [odb::dbNet_create $::block eco1_${name}_y]
    foreach iterm [$inst getITerms] {
        if {[$iterm isOutputSignal]} { $iterm connect $output }
    }
    incr ::new_cells
    return $output
}

proc leaf {key pin place} {
    lassign $place x y
    return [nearest_copy [pin_net [register $key] $pin] $x $y]
}

# Request pin register, sent from beside each register in the north band
# and received in the south band, so that each start net gains one short
# branch. The wire runs down the channel east of the second column, with a
# repeater in the north band at the channel's mouth, one beside each row and
# one between the rows, because no cell can stand on a slice. Each QN leaf
# carries the complement of its register.
proc box {name} {
    set inst [$::block findInst $name]
    if {$inst eq "NULL"} {
        error "edit: no slice $name"
    }
    return [$inst getBBox]
}
set channel_x [expr {([[box u_slice1] xMax] + [[box u_slice2] xMin]) / 2}]
set repeater_places [list \
    [list $channel_x [expr {[[box u_slice1] yMax] + 5000}]] \
    [list $channel_x [expr {([[box u_slice1] yMin] + [[box u_slice1] yMax]) / 2}]] \
    [list $channel_x [expr {([[box u_slice5] yMax] + [[box u_slice1] yMin]) / 2}]] \
    [list $channel_x [expr {([[box u_slice5] yMin] + [[box u_slice5] yMax]) / 2}]]]

proc across {key name} {
    set source [register $key]
    set net [cell BUFx4_ASAP7_75t_R ${name}_sender [$source getLocation] A [pin_net $source QN]]
    set stage 0
    foreach place $::repeater_places {
        set net [cell BUFx4_ASAP7_75t_R ${name}_repeater_$stage $place A $net]
        incr stage
    }
    return [cell BUFx4_ASAP7_75t_R ${name}_receiver $::mask_place A $net]
}
set valid_n [across u_steer.req_pin_valid valid]
set type_n {}
foreach bit {0 1} {
    lappend type_n [across u_steer.req_pin_data\[$bit\] type_$bit]
}
set node_n {}
set node {}
foreach bit {0 1 2 3 4} {
    set received [across u_steer.req_pin_data\[[expr {$bit + 2}]\] node_$bit]
    lappend node_n $received
    lappend node [cell INVx2_ASAP7_75t_R node_$bit $mask_place A $received]
}

# Node select over the mask's complements, giving the complement of the
# node's mask bit
set level {}
for {set index 0} {$index < 32} {incr index} {
    lappend level [leaf u_regs.participants\[$index\] QN $mask_place]
}
foreach bit {0 1 2 3 4} {
    set next {}
    for {set index 0} {$index < [llength $level]} {incr index 2} {
        lappend next [cell AO22x1_ASAP7_75t_R select_${bit}_[expr {$index / 2}] $mask_place \
                          A1 [lindex $level $index] A2 [lindex $node_n $bit] \
                          B1 [lindex $level [expr {$index + 1}]] B2 [lindex $node $bit]]
    }
    set level $next
}
set outside [lindex $level 0]

set valid    [cell INVx1_ASAP7_75t_R valid $mask_place A $valid_n]
set not_type [cell OR2x2_ASAP7_75t_R not_reserved $mask_place A [lindex $type_n 0] B [lindex $type_n 1]]
set set_flag [cell AND3x1_ASAP7_75t_R set $mask_place A $valid B $not_type C $outside]

# Access decode in the core domain
set address_n {}
for {set bit 2} {$bit < 16} {incr bit} {
    dict set address_n $bit [leaf u_reg_cdc.access_addr\[$bit\] QN $decode_place]
}
set high_a [cell AND4x1_ASAP7_75t_R address_zero_a $decode_place \
                A [dict get $address_n 15] B [dict get $address_n 14] \
                C [dict get $address_n 13] D [dict get $address_n 12]]
set high_b [cell AND4x1_ASAP7_75t_R address_zero_b $decode_place \
                A [dict get $address_n 11] B [dict get $address_n 10] \
                C [dict get $address_n 9] D [dict get $address_n 8]]
set high_c [cell AND3x1_ASAP7_75t_R address_zero_c $decode_place \
                A [dict get $address_n 7] B [dict get $address_n 6] C [dict get $address_n 5]]
set high   [cell AND3x1_ASAP7_75t_R address_zero $decode_place A $high_a B $high_b C $high_c]
set bit_4  [cell INVx1_ASAP7_75t_R address_4 $decode_place A [dict get $address_n 4]]
set hit_id    [cell AND4x1_ASAP7_75t_R hit_id $decode_place \
                   A $high B [dict get $address_n 4] C [dict get $address_n 3] D [dict get $address_n 2]]
set hit_error [cell AND4x1_ASAP7_75t_R hit_error $decode_place \
                   A $high B $bit_4 C [dict get $address_n 3] D [dict get $address_n 2]]

set synced  [cell NOR2x1_ASAP7_75t_R request_live $access_place \
                 A [leaf u_reg_cdc.u_request_sync.q QN $access_place] \
                 B [leaf u_reg_cdc.request_armed QN $access_place]]
set access  [cell AND2x2_ASAP7_75t_R access_valid $access_place \
                 A $synced B [leaf u_reg_cdc.core_acknowledge QN $access_place]]
set write   [cell INVx1_ASAP7_75t_R access_write $decode_place \
                 A [leaf u_reg_cdc.access_write QN $decode_place]]
set data_3  [cell INVx1_ASAP7_75t_R access_wdata_3 $decode_place \
                 A [leaf u_reg_cdc.access_wdata\[3\] QN $decode_place]]
set clear   [cell AND4x1_ASAP7_75t_R clear $flag_place A $access B $write C $hit_error D $data_3]

# ---------------------------------------------------------------- flag
# The flag takes the clock leaf, scan enable and chain link of the nearest
# register-block flop whose chain output reaches the next flop's scan input
# directly or through buffers that drive nothing else. The flag goes between
# the two.
proc scan_successor {net} {
    foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} continue
        set inst [$iterm getInst]
        set master [[$inst getMaster] getName]
        if {[string match "SDFH*" $master] && [[$iterm getMTerm] getName] eq "SI"} {
            return $iterm
        }
        if {[regexp {^BUFx} $master]} {
            set output [[$inst findITerm Y] getNet]
            if {[llength [$output getITerms]] == 2 && [scan_successor $output] ne ""} {
                return $iterm
            }
        }
    }
    return ""
}

lassign $flag_place flag_x flag_y
set candidates {}
dict for {key inst} $registers {
    if {![string match "u_regs.*" $key]} continue
    lassign [$inst getLocation] x y
    lappend candidates [list [expr {abs($x - $flag_x) + abs($y - $flag_y)}] $key]
}
set predecessor ""
foreach candidate [lsort -integer -index 0 $candidates] {
    set key [lindex $candidate 1]
    set link [scan_successor [pin_net [register $key] QN]]
    if {$link ne ""} {
        set predecessor [register $key]
        break
    }
}
if {$predecessor eq ""} {
    error "edit: no register-block flop with a scan successor"
}

# The flag must see every core edge, so its leaf must reach the core root
# through buffers and inverters alone, with no clock gate.
set clock_net [pin_net $predecessor CLK]
while {[$clock_net getName] ne "clk_core_root"} {
    set driver [driver_of $clock_net]
    if {$driver eq "" || ![regexp {^(BUF|INV)} [[[$driver getInst] getMaster] getName]]} {
        error "edit: the flag's clock [$clock_net getName] is not a buffered branch of clk_core_root"
    }
    set clock_net [pin_net [$driver getInst] A]
}

set flag [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_L] $flag_name]
$flag setLocation $flag_x $flag_y
$flag setPlacementStatus PLACED
incr new_cells
set flag_n [odb::dbNet_create $block eco1_outside_mask_n]
[$flag findITerm QN] connect $flag_n
[$flag findITerm CLK] connect [pin_net $predecessor CLK]
[$flag findITerm SE] connect [pin_net $predecessor SE]
[$flag findITerm SI] connect [pin_net $predecessor QN]
set link_net [$link getNet]
$link disconnect
$link connect $flag_n
puts "edit: the flag follows [$predecessor getName] and passes the chain to [[$link getInst] getName]/[[$link getMTerm] getName]"

set reset [nearest_copy [$block findNet rst_core_sync_n] $flag_x $flag_y]
set hold  [cell NOR2x1_ASAP7_75t_R hold $flag_place A $flag_n B $clear]
[$flag findITerm D] connect [cell OA21x2_ASAP7_75t_R next $flag_place A1 $set_flag A2 $hold B $reset]

# ---------------------------------------------------------------- read data
# The read data register loads on access_valid and holds otherwise, and the
# decodes are exclusive, so each changed bit is corrected in front of D.
set flag_q     [cell INVx1_ASAP7_75t_R outside_mask $flag_place A $flag_n]
set read_error [cell AND2x2_ASAP7_75t_R read_error $read_place A $access B $hit_error]
set read_id    [cell AND2x2_ASAP7_75t_R read_id $read_place A $access B $hit_id]
set read_id_n  [cell NAND2x1_ASAP7_75t_R read_id_n $read_place A $access B $hit_id]

proc rewire_data {bit master args} {
    set data [register u_reg_cdc.core_rdata\[$bit\]]
    set place [$data getLocation]
    set old [pin_net $data D]
    [$data findITerm D] disconnect
    set new [cell $master read_data_$bit $place {*}[string map [list OLD $old] $args]]
    [$data findITerm D] connect $new
}
rewire_data 3 AO21x1_ASAP7_75t_R A1 $read_error A2 $flag_q B OLD
rewire_data 8 AND2x2_ASAP7_75t_R A OLD B $read_id_n
rewire_data 9 OR2x2_ASAP7_75t_R  A OLD B $read_id
puts "edit: $new_cells cells added"

# ---------------------------------------------------------------- placement
detailed_placement
check_placement
global_connect
global_route -end_incremental

set touched 0
dict for {name pins} [net_signatures $block] {
    if {[dict exists $before $name] && [dict get $before $name] eq $pins} continue
    set net [$block findNet $name]
    if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
    incr touched
}
puts "edit: $touched nets to route"

# ---------------------------------------------------------------- routing
set route_args [list -droute_end_iter 64 -verbose 1 \
                    -output_drc [file join $::env(EDIT_DIR) route_drc.rpt]]
detailed_route {*}$route_args
if {[repair_antennas]} {
    detailed_route {*}$route_args
}
check_antennas
set violations [drt::detailed_route_num_drvs]
puts "edit: $violations router violations"
if {$violations > 0 || ![design_is_routed]} {
    error "edit: the route is not clean, see route_drc.rpt"
}

filler_placement $setting(FILL_CELLS)
global_connect
check_placement

# Written last, so that it exists only when every step passed. The start
# cells stay locked, which keeps them in place through the repair stage.
write_db [file join $::env(EDIT_DIR) edit.odb]
puts "edit: done in [expr {([clock seconds] - $started) / 60}] min"
