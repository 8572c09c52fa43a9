.. ===========================================================================
.. R024_top_views_with_wires.rst : the top on views timed with their wires
.. ===========================================================================

========================================
R024 Top on Views with Extracted Wires
========================================

1. Run
======

``make top-grt`` (6 threads) ran at commit 4873632, with the slice views of
commit b2c69d9 (timed with the slice's extracted wires, no port driver, and
a 320 ps transition limit on every slice input). The slice is that of run
R018. It was stopped in the global route's hold repair.

2. Results
==========

The floorplan and placement databases came out unchanged, because the top's
placement is not timing-driven and its resize stage did not yet take the
views as an input (fixed in the make file since). The tree's repair met
both margins by the estimate.

==============================  =====================  =====================
Figure                          after the tree         global route
==============================  =====================  =====================
setup, flow estimate            +13.5 ps               +10.5 ps after repair
hold, flow estimate             +19.0 ps               -107.7 ps at
                                                       ``u_slice2/req_data``,
                                                       not repairable
hold buffers                    5,680                  1,480 more (stopped)
slew violations repaired        158                    455 (the views' new
                                                       pin limit)
==============================  =====================  =====================

3. Diagnosis
============

Each slice's clock pin hung on a net with another slice's pin, driven by a
``BUFx16f`` that the tree's wire repair placed in the channel between the
slice rows (y = 113.94 um). For a slice of the upper row the pin lies on its
north edge, about 80 um above that buffer. With placement wires the edge at
the pin was 143 ps and hold at slice 2's request inputs +10.9 ps at FF::

    max_length2298/Y (BUFx16f_ASAP7_75t_SL)   slew  20.8   259.2
    u_slice2/clk (ha_slice)                   slew 142.6   306.1
    library hold time                                 88.6

With global-route wires the edge slowed further, the view's hold time at the
slice's inputs grew with it, and the repair could not add enough delay
without breaking setup on the same paths. Run R025 gives every slice clock
pin a leaf of its own.
