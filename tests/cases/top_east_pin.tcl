# ============================================================================
# top_east_pin.tcl : register acknowledge moved to the east edge
# ============================================================================

set expected pin_sides

set bterm [$block findBTerm reg_ack]
set layer [[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer]
odb::dbBPin_destroy [lindex [$bterm getBPins] 0]

set die [$block getDieArea]
set middle [expr {([$die yMin] + [$die yMax]) / 2}]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin $layer [expr {[$die xMax] - 240}] $middle [$die xMax] [expr {$middle + 24}]
$bpin setPlacementStatus FIRM
