.. ===========================================================================
.. R031_top_routed_freeze_outline.rst : the top routed at its freeze outline
.. ===========================================================================

==============================================
R031 Top Routed at its Freeze Outline
==============================================

1. Run
======

``make top-grt`` (8 threads) ran at commit ef1252d from the clock tree on,
with the placement of run R030 (views of the signed slice R022). After the
tree, each upper slice's clock was fed through three buffers along the path
that the router takes (run R030). ``make top-final`` (13 threads) then
routed, filled and wrote the GDS with the slice's layout merged in.

2. Clock tree and global route
==============================

The feed buffers took slice 3's clock pin 36 ps later at FF than the
straight wire that the tree had planned, and the repair after the tree saw
it. At global routing the hold misses before repair were those of ordinary
wires, not of the clock.

==================================  ===================  ===================
Figure                              R030                 R031
==================================  ===================  ===================
tree: setup, hold (estimate)        +10.5 ps, +19.4 ps   +10.5 ps, +19.4 ps
tree: hold buffers                  5,739                6,497
port registers at SS (tree)         616.6 to 701.2 ps    616.6 to 701.2 ps
                                    (mean 649.4 ps)      (mean 649.4 ps)
global route overflow               0                    0
setup before and after repair       -81.8 ps, stopped    -67.8 to +10.6 ps
hold before repair (20 ps margin)   -182.8 ps,           -85.9 ps, TNS
                                    TNS -31,940 ps       -2,475 ps
hold after repair                   (stopped)            +20.0 ps, 1,085
                                                         buffers
worst slice input, FF, no repair    -137.8 ps            -14.1 ps
==================================  ===================  ===================

Own checks on the global-routed database: channels 11.448 um, 306 north
pins in order, 162 south pins, slices R0 and fixed, layers as planned, every
one of 47,279 instances on the approved list, SLVT 11.6% of logic
instances.

3. Detailed route and finish
============================

The router converged in 6 passes and 1 h 16 min on 13 threads, against
8 passes and 1 h 42 min on 10 threads for run R013.

=====  ===========
Pass   Violations
=====  ===========
0      14,484
1      2,144
2      1,435
3      66
4      1
5      0
=====  ===========

The routed wire is 512.7 mm, of which 8.3 mm on M7, with 387,244 vias.
Fill and the GDS merge with the slice's layout took 3 min.

4. Sign-off (run R032)
======================

``signoff run signoff/ha_top.toml`` ran from commit 5db7681, whose flow
inputs equal those of the layout: once with the layout's groups alone
(``--only``, 5 threads) for early figures, and once in full with
``--record`` (9 threads). Hold now passes in the top at every corner of
both modes, and the four pending rows for it were removed, as the command
asked::

    fail pending/hold/func/FF: nothing fails under the pending row
        ha_top:slack:hold/func/FF: remove the row

The port registers meet the skew rule at every corner. The table compares
the items that failed in either run.

=================================  ====================  ====================
Item                               R013                  R031 / R032
=================================  ====================  ====================
setup, func, SS                    +16.2 ps              -63.8 ps (45
                                                         endpoints)
hold, func, FF                     -26.7 ps              +3.4 ps
hold, func, TT                     -7.0 ps               +18.9 ps
output hold, FF (``scan_out[35]``) met                   -0.6 ps func,
                                                         -5.6 ps shift
slew over 320 ps, SS               401 pins              40 pins
port-register skew                 83.8 ps               passes
clock slew at TT                   121 ps                276.8 ps (2 pins)
=================================  ====================  ====================

The setup miss runs from ``u_merge_mem``'s skid write pointers to
``merged_data``, across the north band through five repeaters, with the
launching leaf 150 ps later than the capturing one::

    0.6623 ^ u_merge_mem.g_skid[7].u_skid.write_pointer[1]$_SDFFE_PN0P_/CLK
    1.8083 ^ u_merge_mem.merged_data[51]$_DFFE_PP_/D
    1.7627 ^ u_merge_mem.merged_data[51]$_DFFE_PP_/CLK
                       -0.0638   slack (VIOLATED)

The flow's global route read +10.6 ps on these paths with the platform's
layer RC, which the top has not fitted to its own extraction as the slice
has (run R022).

The output hold miss at ``scan_out[35]`` comes from the constraints. The
register domain's chain ends there, but the port is timed against the core
tree's mean arrival, 240 ps later at FF than the register tree's leaves, so
the flow strung six hold buffers on it and still missed by 0.6 ps.

The clock slew miss is a register of the register block
(``u_regs.busy_seen[6]``) that the tree hung on the slices' clock net from
the row channel (``wire2941``, at y = 122 um), 87 um away in the south
band. The slew misses are on the net that carries the synchronized core
reset to the slices (``wire1219``, ``u_slice2/rst_n``, 449 ps).

5. Own checks on the routed top
===============================

All 36 chains flush (slice chains of 892 and 893 flops, the core chains of
1,588 and 1,589, the register chain of 84). The four-state run knows every
control output of the routed top after 253 core cycles, with the routed
slices inside. The 151 paths between the two domains in shift each end on a
scan flop's D input that ``scan_en`` deselects. The floorplan, pin and layer
checks pass on the final database.

Flat timing (``make check-flat``) of the top with its eight slices:

=======  ======  ==========  ==========
Mode     Corner  Setup       Hold
=======  ======  ==========  ==========
func     slow    -63.8 ps    +37.3 ps
func     fast    +428.4 ps   -2.7 ps
shift    slow    +1,193.9 ps +31.0 ps
shift    fast    +1,222.6 ps -5.6 ps
=======  ======  ==========  ==========

The flat figures now equal the top's own, except hold at FF, which is -2.7
ps inside slice 2 (``u_intake.link_node[3]``, from its request inputs)
where the slice's view reads the pin at or above zero. In run R021 the two
differed by up to 128 ps.

6. Register chain's port on its own tree (run R033)
===================================================

The constraints now time ``scan_in[35]`` and ``scan_out[35]``, the ends of
the register domain's chain, against that domain's tree: ``clk_reg`` in
func with a tenth of its period outside, ``clk_scan_reg`` in shift with the
register port's budget. ``signoff run --only slack,sdc,constrained,
exceptions`` on this layout then met output hold at ``scan_out[35]``, and
the constraint groups passed. The flop behind ``scan_in[35]``
(``u_reg_cdc.access_wdata[2]``, SI) misses hold by 6.1 ps at SS, 4.8 ps at
TT and 6.3 ps at FF in func and 1.3 ps at FF in shift, because the port
reaches it with no buffer and the layout was repaired against the later
core tree. The next route repairs it against these constraints.

7. Not checked
==============

The full sign-off run (R032) passed its mutant (27 of 30 and 19 of 20),
gate-level (24 of 24), bench, coverage, routing and LVS groups, but was
still in its DRC group when this record was written, so its verdict is not
given here. Nothing was changed on the routed database.
