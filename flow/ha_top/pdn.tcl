# ============================================================================
# pdn.tcl : top power grid, M7 to M9 mesh onto the slices
# ============================================================================

# ---------------------------------------------------------------- supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------- cell rows and mesh
# The rails and the M5 and M6 straps feed the cells in the bands and channels.
# They stop at the slices, whose own grid ends on M6. The M7, M8 and M9 straps
# run over the whole die, VDD and VSS alternating every 5.4 um, and the pins on
# M9 take the bumps.
define_pdn_grid -name top -voltage_domains CORE -pins M9

add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M5 -width 0.12  -spacing 0.072 -pitch 2.16 -offset 1.50
add_pdn_stripe -grid top -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 1.504
add_pdn_stripe -grid top -layer M7 -width 0.544 -spacing 4.856 -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M8 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7
add_pdn_stripe -grid top -layer M9 -width 1.6   -spacing 3.8   -pitch 10.8 -offset 2.7

# V6 and V8 arrays at the default cut pitch break the via spacing rules of the
# kit, so both get a wider pitch.
add_pdn_connect -grid top -layers {M1 M2}
add_pdn_connect -grid top -layers {M2 M5}
add_pdn_connect -grid top -layers {M5 M6}
add_pdn_connect -grid top -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# ---------------------------------------------------------------- slices
# Each slice exposes its grid as M6 pins, which the M7 straps cross. The
# rows stop one row halo short of a slice, so their last rail lies on the
# halo's edge. The straps stop half a row closer to the slice, because a
# rail that they end on gets no via, and those rows' VSS dropped 6.6% along
# the channel (run R013).
set halo [expr {$::env(MACRO_ROWS_HALO_X) - 0.54}]
define_pdn_grid -macro -cells ha_slice -name slice -voltage_domains CORE \
    -halo [list $halo $halo $halo $halo]
add_pdn_connect -grid slice -layers {M6 M7} -cut_pitch 0.078
