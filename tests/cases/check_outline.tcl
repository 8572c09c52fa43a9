# ============================================================================
# check_outline.tcl : die made square
# ============================================================================

read_db $::env(SELFTEST_IN)
set block  [ord::get_db_block]
set die    [$block getDieArea]
set square [odb::Rect]
$square init [$die xMin] [$die yMin] [expr {[$die xMin] + [$die dy]}] [$die yMax]
$block setDieArea $square
write_db $::env(SELFTEST_OUT)
