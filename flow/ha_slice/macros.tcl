# ============================================================================
# macros.tcl : register files stacked against the west edge
# ============================================================================

source [file join [file dirname [info script]] .. common helpers.tcl]

set block [ord::get_db_block]
set core  [$block getCoreArea]

# ---------------------------------------------------------------- stack
# The register files sit flush with the core's west and south edges, so that
# no short row is left beside them without a tap. Their pins are on the
# master's west side, so MY turns them east, toward the logic. place_macro
# puts the pins on the M4 tracks, which can lift each one by a few nm. In
# name order the record file (u_out) goes south and the response file
# (u_rsp_merge) north, nearer the input pins that feed it.
set x [helpers::um $block [$core xMin]]
set y [helpers::um $block [$core yMin]]
foreach inst [helpers::macros $block] {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation MY
    $inst setPlacementStatus FIRM
    set y [helpers::um $block [[$inst getBBox] yMax]]
}

# ---------------------------------------------------------------- hold buffer room
# Every register file input needs about five hold buffers beside its pin.
# A band east of the stack is kept at half density to leave room for them.
# The blockage is soft, because the detailed placer treats any other one as
# a hard keep-out and then finds the row-end taps in it illegal.
set band  5.4
set stack [helpers::macros $block]
set east  [tcl::mathfunc::max {*}[lmap inst $stack {[$inst getBBox] xMax}]]
set south [tcl::mathfunc::min {*}[lmap inst $stack {[$inst getBBox] yMin}]]
set north [tcl::mathfunc::max {*}[lmap inst $stack {[$inst getBBox] yMax}]]
set room  [odb::dbBlockage_create $block $east $south \
               [expr {$east + [helpers::dbu $block $band]}] $north]
$room setMaxDensity 50
$room setSoft

puts "macros: [llength $stack] register files stacked at the west edge, up to\
      [helpers::um $block $north] um"
