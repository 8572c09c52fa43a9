# ============================================================================
# synth_blackbox.tcl : slice black boxes without parameter overrides
# ============================================================================

# The slang reader records the slice's default ENTRIES on every black-box
# instance. The netlist readers of OpenROAD and sign-off refuse a parameter
# on a hardened block, and the RTL overrides none, so it is dropped here.
setparam -unset ENTRIES t:ha_slice
