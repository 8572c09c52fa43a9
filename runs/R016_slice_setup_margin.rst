.. ===========================================================================
.. R016_slice_setup_margin.rst : the slice's tree and routing with 70 ps in hand
.. ===========================================================================

=====================================
R016 Slice with a 70 ps Setup Margin
=====================================

1. Run
======

``make slice-final`` (10 threads) ran at commit aadbf59 and restarted at the
clock tree, because only the repairs' setup margin changed, from 25 ps to
70 ps (run R015 read -17.9 ps where the flow had read +35.4 ps). Its sign-off
run R017 (``signoff run signoff/ha_slice.toml -j 8 --record``) was stopped
after the layout, timing, electrical, equivalence, crossing, bench and
coverage groups, to free the machine for run R018. Mutants, gate-level runs,
power, IR drop and DRC did not finish in R017.

2. Results
==========

The flow's figures and the sign-off's slack compare with run R014 and R015
as follows.

================================  ===========================  ===========================
Figure                            R014, R015 (margin 25 ps)    R016, R017 (margin 70 ps)
================================  ===========================  ===========================
tree repair, setup and hold       +38.7 ps, +5.2 ps            +70.5 ps, -16.3 ps
flow at global route, setup       +35.4 ps                     +70.5 ps
flow at global route, hold        within margin                -19.0 ps at ``rst_q_n``
router violations, passes         12,620, 7 passes             12,201, 7 passes (56 min)
routed over the core              47.2%                        47.2%
SLVT share                        15.9%                        16.1%
sign-off setup, func SS           -17.9 ps (21 endpoints)      +8.7 ps
sign-off setup, func TT and FF    +97.2 ps, +127.2 ps          +116.6 ps, +141.1 ps
sign-off hold, func SS            +35.3 ps                     -19.6 ps (1 endpoint)
sign-off hold, func TT            +17.6 ps                     -16.0 ps (2 endpoints)
sign-off hold, func FF            +6.7 ps                      -15.3 ps (33 endpoints)
electrical                        pass                         pass
================================  ===========================  ===========================

Shift mode gives the same hold figures, and setup of +8,758.7 ps at SS.

3. Diagnosis
============

The larger margin closed setup in this run, and sign-off asked for the
setup row of the pending list to be removed. The repair that fixes hold,
however, keeps every path's setup above the
same margin, and the reset and the participant mask leave the flop beside
the pin only about 60 ps of setup by their budget (1,000 ps outside the
slice). The repair therefore left all 33 of those flops short of hold::

    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    hold/func/SS: -0.019633 ns, rst_n to rst_q_n$_DFF_P_/D

Lowering the margin again would bring back run R015's miss, whose worst path
carried a hold buffer on a long setup path. The fix is local: after the
tree's repair, each of these 33 D inputs that is short of the hold margin
gets a buffer of its own, kept by the later repairs (commit fdefb5c, run
R018). On the tree's database one ``BUFx2`` took ``rst_q_n`` from -6.9 ps
to +17.6 ps at SS by the flow's estimate.

4. Own checks
=============

On the final database the cell list, SLVT share (16.1%), outline,
utilization (4,171 um2, 47.2%), macros, keep-outs, pins, layers and chains
pass, the scan flush of all four chains passes and the four-state reset run
passes.
