# ============================================================================
# top_extra_cells.tcl : 32,001 inverters beside the first slice
# ============================================================================

set expected own_cells

set inverter [[ord::get_db] findMaster INVx1_ASAP7_75t_R]
set slice [lindex [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] getName] eq "ha_slice" ? $inst : [continue]}
}] 0]
lassign [$slice getLocation] x y
for {set index 0} {$index < 32001} {incr index} {
    set inst [odb::dbInst_create $block $inverter case_inverter$index]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
}
