.. ===========================================================================
.. R034_top_margins_from_extraction.rst : the top with measured margins
.. ===========================================================================

================================================
R034 Top with Margins Measured on its Extraction
================================================

1. Cause
========

Run R032 signed off the top of run R031 with three groups open: setup at SS
(-63.8 ps on 45 endpoints of the memory-channel merge), slew (40 pins over
320 ps at SS) and clock slew (276.8 ps at one register). Global routing had
read the setup paths at +10.6 ps. Three probes on R031's database and R032's
extraction at SS found the causes.

- Layer RC. ``make top-rc`` (new) fitted the layer values to 36,620 signal
  nets: resistance within 0.3% and capacitance within 3.2% in total, where
  the platform's values put M5 and M6 capacitance 10% and 19% low. The fit
  does not close the setup gap on the worst paths. On the 100 worst
  endpoints the global-route estimate read setup 29 ps better than
  extraction at the median and 64 ps at the 90th percentile, with the fitted
  values as with the platform's.
- The gap lies in long repeated wires across the north band. On the worst
  path the estimate read the data 56 ps faster, spread over every repeater
  (``wire708`` 68.8 against 79.7 ps, ``_32264_`` 92.1 against 122.6 ps
  after a 177 against 211 ps edge). The 40 slew misses read 1.35 times the
  fitted estimate on average and 1.63 times at most, all at the inputs of
  the resizer's long-wire buffers.
- The slices' reset net read 438 ps on the estimate itself at the end of
  global routing. Design repair runs before timing repair, and the hold
  buffers and incremental routes after it lengthened the net.
- ``u_regs.busy_seen[6]`` hung on a trunk net of the register tree (net
  ``net2940``, 87 um from the row channel to the south band), at fewer
  levels than its neighbours.
- ``scan_in[35]`` met its first flop with no buffer, because the top's chain
  inputs had no load when the flow buffered its ports.

2. Fix (commit 34fd81d)
=======================

The top's flow estimates wires with the fitted values
(``flow/ha_top/layer_rc.tcl``) and its clock tree with the mean of the
fitted M6 and M7. Setup is repaired to 65 ps, the 90th percentile of the
gap, and slew to 60% of the limit (a 40% margin, from the 1.63 ratio).
Design and hold repair run once more at the end of global routing
(``flow/ha_top/global_route.tcl``). After the tree, every register or clock
gate on a net that also drives clock buffers moves to the nearest leaf below
that net (``clock_repair.tcl``), and the four top chain inputs get a buffer
beside their pins (``scan_stitch.tcl``). Section 11.5 of the specification
gives the margins.

A trial of the repair at the end of global routing, on R031's global-routed
database with the fitted values, left no slew pin over the limit on the
estimate (7 before) and moved setup from -20.6 to -12.2 ps without margin.

3. Placement, tree and global route
===================================

``make top-final`` (13 threads) rebuilt the top from synthesis at commit
34fd81d, because the constraints of commit 05f997d had changed since R031.

==================================  ===================  ===================
Figure                              R031                 R034
==================================  ===================  ===================
buffers from placement repair       (20% slew margin)    2,981 in 887 nets
registers moved off trunk nets      (none)               1
tree: setup, hold (estimate)        +10.5 ps, +19.4 ps   +65.8 ps, +19.8 ps
tree: hold buffers                  6,497                6,585
global route overflow               0                    0
global route design repair          622 buffers in 389   1,334 buffers in
                                    nets                 678 nets
setup before and after repair       -67.8 to +10.6 ps    -20.4 to +65.4 ps
hold buffers after global route     1,085                424, and 1 more at
                                                         the end
repair at the end of global route   (none)               13 slew pins, 7
                                                         buffers
setup, hold at the end (estimate)   +10.6 ps, +20.0 ps   +65.4 ps, +20.0 ps
==================================  ===================  ===================

The register moved was ``u_merge_cmp.mesh_valid``, on the trunk net
``clknet_5_11_0`` 44.8 um from the leaf it joined. The register of R032's
clock-slew miss was on a leaf of this tree from the start.

4. Detailed route and finish
============================

The router converged in 7 passes and 1 h 10 min on 13 threads (R031: 6
passes, 1 h 16 min). Three violations held through passes 4 and 5 and
cleared in the stubborn-tile pass.

=====  ===========  ===========
Pass   R031         R034
=====  ===========  ===========
0      14,484       13,098
1      2,144        2,179
2      1,435        1,352
3      66           27
4      1            3
5      0            3
6                   0
=====  ===========  ===========

The routed wire is 520.0 mm (R031: 512.7 mm), of which 8.4 mm on M7, with
394,571 vias. Fill, the final database and the GDS with the slice's layout
merged in took 3 min 41 s.

5. Sign-off
===========

``signoff run signoff/ha_top.toml --record --only`` with every group but the
functional and physical-verification ones (10 threads) read the routed top
of commit 34fd81d. Slack, electrical and clocks now pass, and the command
asked for their pending rows to go::

    fail pending/setup/func/SS: nothing fails under the pending row
        ha_top:slack:setup/func/SS: remove the row

The figures compare with run R032 (the layout of run R031) as follows.

=================================  ====================  ====================
Item                               R032                  R034
=================================  ====================  ====================
setup, func, SS                    -63.8 ps (45          +13.9 ps
                                   endpoints)
setup, func, TT and FF             +266.9, +428.3 ps     +312.9, +473.7 ps
hold, func, SS, TT, FF             +37.3, +18.9, +3.4    +20.3, +11.2, +4.2
                                   ps                    ps
hold, shift, SS, TT, FF            +31.0, +18.9, +3.4    +16.9, +7.6, +0.7
                                   ps                    ps
slew over 320 ps, SS               40 pins (449 ps)      0 (worst 264.5 ps)
ports without a buffer             1 (``scan_in[35]``)   0
clock slew at TT                   276.8 ps              34.6 ps
port-register skew at SS           passes                39.2 ps against
                                                         62.5 ps
IR drop, VDD and VSS               1.74%, 1.79%          1.74%, 1.79%
power (estimate)                   135.4 mW              135.5 mW
routed wire                        512.7 mm              520.0 mm
=================================  ====================  ====================

The worst setup path is still the merge's, now at +13.9 ps against the
65 ps that global routing read, so the gap came out at 51 ps, inside the
90th percentile that set the margin. The worst hold is +0.7 ps at FF in
shift at the steering's request input register (``u_steer.req_pin_data[0]``).

6. Own checks on the routed top
===============================

All 36 chains flush (``make check-scan-shift``), the four-state run knows
every control output after 253 core cycles, the 151 paths between the
domains in shift each end on a D input that ``scan_en`` deselects, and the
floorplan, pin and layer checks pass with their self-tests. Flat timing of
the top with its eight slices passes at both corners in both modes.

=======  ======  ===========  ==========
Mode     Corner  Setup        Hold
=======  ======  ===========  ==========
func     slow    +13.9 ps     +20.3 ps
func     fast    +361.2 ps    +2.6 ps
shift    slow    +1,190.7 ps  +16.9 ps
shift    fast    +1,220.8 ps  +0.7 ps
=======  ======  ===========  ==========

7. Found and left
=================

The flat run's worst func path at FF ends at ``scan_out[2]`` with a 1,280
ps edge. The slices' chain outputs keep their output buffers beside the
slices' north pins, and the wires from there to the south edge (up to 449
um) were never buffered, because the ports carry no transition limit. It is
listed as ``top_scan_out_edges``. The trunk-sink move moved one register,
which now has the worst clock slew of the top (34.6 ps).
