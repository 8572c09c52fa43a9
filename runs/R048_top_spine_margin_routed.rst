.. ===========================================================================
.. R048_top_spine_margin_routed.rst : spine and 10 ps hold margin, routed
.. ===========================================================================

================================================
R048 Spine with the Measured Hold Margin, Routed
================================================

1. Run
======

``make top-final`` ran in a trial build folder from run R046's placed top
with the spine of run R047, the flow's hold margin of 10 ps (run R046,
section 6) and the ECO stage's hold margin of 5 ps. The tree, the global
route and the detailed route passed. The ECO stage stopped, so there is no
final database and no sign-off run.

2. Results
==========

The tree's repair found 855 endpoints under the margin where release 1.1
found 4,589. The own checks read the routed database before the ECO, and
the cell area is the sum of the own cells' outlines (own count, without
fill, taps and slices).

==================================  ============  ============
Figure                              R046          R048
==================================  ============  ============
hold buffers after the tree         6,571         1,432
hold buffers at global route        349           430
hold buffers, routed                6,920         1,862
own instances, routed               36,599        31,604
own cell area, routed               4,956.7 um2   4,592.2 um2
of it hold buffers                  504.6 um2     135.7 um2
router violations                   0 in 7        0
                                    passes
setup SS, ECO's extraction          +10.6 ps      +24.3 ps
                                    (R045)
hold FF, ECO's extraction           +4.0 ps       -13.7 ps
                                    (R045)
==================================  ============  ============

The hold at FF before the ECO is what the margin leaves to that stage: 44
endpoints under 5 ps, down to -13.7 ps. The ECO's repair inserted 4 hold
buffers and resized cells, and read +5.0 ps at FF and +24.3 ps of setup at
SS on its own extraction::

    eco before   fast  setup    459.8 ps  hold    -13.7 ps
    [INFO RSZ-0046] Found 44 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 4 hold buffers.
    eco repaired fast  setup    459.8 ps  hold      5.0 ps
    eco: 129 nets to route

3. The ECO's route
==================

The route of the 129 touched nets stopped in its first pass on a pin of an
untouched net, as the slice's ECO route did in run R027::

    [ERROR DRT-1231] Pin u_merge_cmp.g_skid\[4\].u_skid.storage\[1\]\[2\]$_DFFE_PP_/SE does not have access point

The stage now catches that error, clears the wires of every net of the
pin's cell and routes again (commit 8a1d013). The second attempt passed the
pin, but the router then held at 117 violations from its fourth pass to its
64th: 65 shorts, 30 metal spacing, 18 end-of-line keep-outs, 3 cut spacing
and one end-of-line spacing, on M2 and M4 in the row channel just above the
north edge of ``u_slice4`` (x from 99 to 124 um), among the slice's own
output nets (``slice_count_cmp[4]``, ``slice_error_set[27]``). The stage
stopped on the unclean route, as it must.

4. Not checked
==============

The shift pass, the finish, sign-off, flat timing and the own checks on a
final database did not run. Power was not measured. The next step is to
find why the router leaves those nets crossed beside the lower slice's
pins after the retry, on the spine of run R049, which is the flow at the
head of main.
