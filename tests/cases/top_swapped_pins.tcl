# ============================================================================
# top_swapped_pins.tcl : completion and request valid pins exchanged
# ============================================================================

set expected pin_order

set first  [lindex [[$block findBTerm mesh_cmp_valid] getBPins] 0]
set second [lindex [[$block findBTerm mesh_req_valid] getBPins] 0]
set first_box  [lindex [$first getBoxes] 0]
set second_box [lindex [$second getBoxes] 0]
set first_rect  [list [$first_box getTechLayer] [$first_box xMin] [$first_box yMin] [$first_box xMax] [$first_box yMax]]
set second_rect [list [$second_box getTechLayer] [$second_box xMin] [$second_box yMin] [$second_box xMax] [$second_box yMax]]

odb::dbBPin_destroy $first
odb::dbBPin_destroy $second
foreach {name rect} [list mesh_cmp_valid $second_rect mesh_req_valid $first_rect] {
    set bpin [odb::dbBPin_create [$block findBTerm $name]]
    odb::dbBox_create $bpin {*}$rect
    $bpin setPlacementStatus FIRM
}
