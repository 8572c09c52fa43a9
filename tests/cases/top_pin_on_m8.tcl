# ============================================================================
# top_pin_on_m8.tcl : register request pin given a shape on M8
# ============================================================================

set expected layers

set bterm [$block findBTerm reg_req]
set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
set bpin [odb::dbBPin_create $bterm]
odb::dbBox_create $bpin [[$block getTech] findLayer M8] [$box xMin] [$box yMin] [expr {[$box xMin] + 80}] [$box yMax]
$bpin setPlacementStatus FIRM
