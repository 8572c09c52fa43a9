.. ===========================================================================
.. R004_slice_resized_placement.rst : slice placement on the cut outline
.. ===========================================================================

=====================================
R004 Slice Placement, Cut Outline
=====================================

1. Run
======

The slice flow ran from synthesis to detailed placement and the flow guard,
on 8 threads, with the outline cut to 126.9 x 79.38 um (2350 sites by 294
rows) and the reset retimed at the slice's port, on the RTL and settings of
commit 073d3f5.

2. Result
=========

Setup stayed met at the slow corner, and the utilization rose from 37.3% to
41.0%. The following table compares the two placements.

==============================  ===============  ===============
Figure                          R003             R004
==============================  ===============  ===============
Die (um)                        133.5 x 83.4     126.9 x 79.38
Utilization, placed             37.3%            41.0%
Worst setup slack, SS, func     +67.5 ps         +93.6 ps
Setup TNS, SS                   0                0
Instances on the cell list      26,400           25,898
SLVT share, placed              18.3%            16.5%
Scan chains                     4                4 (892 to 893 flops)
==============================  ===============  ===============

The own checks gave these lines on the placed database::

    PASS utilisation: 3950 um2 of cells, taps and macros in 9632 um2 of core (41.0%, limit 48%)
    PASS macros: 2 register files stacked on the west edge, MY, pins east
    PASS pins: 231 signal pins north, inputs west, outputs east, buses in order
    PASS chains: 4 chains of 892 892 892 893 flops, every flop stitched, enabled by scan_en

The early sign-off run on the placed database passed lock, placement, sdc
(20 items), constrained (19) and exceptions (3).

3. Decision
===========

The outline is kept. With the usual 8 to 24% growth from the tree, hold
repair and routing the utilization will land at 44 to 51%; it is judged
again after routing.

4. Not checked
==============

No clock tree, hold repair, routing, power or IR drop was run, and the slack
is with ideal clocks and estimated wires.
