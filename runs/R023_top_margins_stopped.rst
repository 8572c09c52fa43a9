.. ===========================================================================
.. R023_top_margins_stopped.rst : the top's repairs with margins, stopped
.. ===========================================================================

==========================================
R023 Top with Repair Margins (stopped)
==========================================

1. Run
======

``make top-grt`` (6 threads) ran at commits 4a8f564 to 81f135b against views
of the routed slice of run R018, with the fixes that run R013 called for:
slew and capacitance margins of 20% in every repair, a repair of the
``test_mode`` net with its constant lifted (the clock multiplexers' selects),
a tree with balanced levels, and straps that end half a row inside the
slices' halo. It was stopped in global routing, because run R021 found the
slice's views written without their wires.

2. What it showed
=================

The grid now reaches the rail on each halo edge. The floorplan database has
763 VSS vias on each of the four rails at 35.64, 113.94, 122.04 and
200.34 um, where run R013's rails met no strap.

The tree's repair with a hold margin of 46 ps, derived from run R013's gap
at the slices' inputs, found 9,196 endpoints short and inserted 5,612 hold
buffers. A check of run R013's layout with the slice's current views then
showed that the estimate reads hold within 11 ps of extraction at the 90th
percentile of the 500 worst FF endpoints (median -3 ps), so the 36 ps gap
belonged to the earlier views. The margin went to 20 ps and the tree stage
ran again.

==============================  ==================  ==================
Figure after the tree           margin 46 ps        margin 20 ps
==============================  ==================  ==================
hold endpoints short            9,196               4,360
hold buffers                    5,612 (stopped)     5,680
setup, flow estimate            (stopped)           +12.6 ps
hold, flow estimate             (stopped)           +19.9 ps
core tree latency               302 to 713 ps       302 to 713 ps
==============================  ==================  ==================

The core tree's spread was 334 to 802 ps in run R013.

3. Not checked
==============

Nothing was routed. The second tree stage's figures stand, but they were
timed with the faulty views, so run R024 repeats the top from the views on.
