# ============================================================================
# check_pins.tcl : one input pin moved to the east half
# ============================================================================

read_db $::env(SELFTEST_IN)
set block [ord::get_db_block]
set unit  [expr {double([$block getDbUnitsPerMicron])}]
set east  [expr {0.9 * [[$block getDieArea] xMax] / $unit}]
set box   [lindex [[lindex [[$block findBTerm req_valid] getBPins] 0] getBoxes] 0]
set y     [expr {([$box yMin] + [$box yMax]) / 2.0 / $unit}]
place_pin -pin_name req_valid -layer M5 -location [list [expr {0.012 + 0.048 * round($east / 0.048)}] $y] \
    -pin_size [list 0.024 [expr {[$box getDY] / $unit}]] -force_to_die_boundary
write_db $::env(SELFTEST_OUT)
