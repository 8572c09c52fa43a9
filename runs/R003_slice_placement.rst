.. ===========================================================================
.. R003_slice_placement.rst : first slice placement at 24 entries
.. ===========================================================================

=====================================
R003 Slice Placement
=====================================

1. Run
======

The slice flow ran from synthesis to detailed placement on 8 threads in 18.6
minutes, on the RTL of commit 5d861ce with the outline of 133.488 x 83.43 um
(2472 sites by 309 rows, 1.6:1). The own checks and the flow guard ran on the
placed database.

2. Result
=========

Setup was met at the slow corner in both modes with ideal clocks. The
following table lists the figures.

==============================  ==============================
Figure                          Value
==============================  ==============================
Cells at synthesis              25,660
Flops                           3,568 (SDFHx1 after the swap)
Cells placed                    26,400
SLVT share, placed              18.3%
Utilization, placed             37.3%
Setup WNS, func, SS             +67.5 ps, TNS 0
Setup WNS, shift, SS            +8.8 ns
Hold, func, FF, ideal clocks    -8.7 ps (TNS -517 ps)
Global-route trial overflow     0 (M2 usage 53%)
==============================  ==============================

The worst paths start at the merge register's entry index and end at the
record SRAM's read enable, its clock-gate enable and the per-entry tables::

    u_rsp_merge.merge_index -> record SRAM clock-gate ENA     +67.5 ps
    u_rsp_merge.merge_index -> u_intake ... i_ahead_q         +87.7 ps
    u_intake.link_index     -> wait-matrix columns            +104.3 ps

About 250 ps of each is fanout repeaters on the decoded index, and 110 ps the
scan flop's clock-to-output.

3. Decision
===========

The utilization of 37.3% would grow to 40 to 46% by routing, below the 48%
that the outline is sized for. The outline was cut to 126.9 x 79.38 um (2350
sites by 294 rows), which places at about 41% and lands near 48% after 16% of
growth (run R004). The hold misses are left to the repair after the clock
tree. The record SRAM's read enable and clock-gate enable are driven by the
pick through 17 levels; once the tree is built the gated branch's latency
will count against them, so the next RTL change should drive them from flops
if the tree costs more than the margin.

4. Not checked
==============

No clock tree, hold repair, routing, power or IR drop was run.
