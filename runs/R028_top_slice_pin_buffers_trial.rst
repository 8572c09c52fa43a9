.. ===========================================================================
.. R028_top_slice_pin_buffers_trial.rst : a buffer beside each slice clock pin
.. ===========================================================================

==============================================
R028 Top with Slice Clock Pin Buffers (trial)
==============================================

1. Run
======

A trial branch (``t_pinbuf``, commit 77e6cfa on top of the main line of
that time, not landed) added a ``BUFx16f`` 1.5 um north of each slice clock
pin in the top's tree hook, before the tree's repair. ``make top-grt``
(5 threads) ran from the views on, now written from the signed slice of run
R022. It was stopped in the global route's hold repair.

2. Results
==========

==============================  ===================  ===================
Figure                          R025                 R028
==============================  ===================  ===================
slice clock pin buffers         none                 8, at y = 114.2 and
                                                     201.2 um
tree: setup, hold (estimate)    +10.3 ps, +19.6 ps   +11.1 ps, +19.7 ps
tree: hold buffers              6,131                5,535
global route: setup repair      -74.7 to +11.0 ps    to +12.7 ps
global route: hold              -138.6 ps at         -138.1 ps at
                                ``u_slice0``         ``u_slice3/rsp_data``
==============================  ===================  ===================

3. Diagnosis
============

A sharp edge at each slice's clock pin does not change the miss, so the
slow edge was not its cause. The hold misses appear only with global-route
wires and only at FF, at every slice's inputs, on steering paths whose setup
at SS has no room left. The tree is balanced at the slow corner, where the
slice's view adds 212.7 ps of internal insertion, and the top's clock wires
to the slices do not shrink at FF as its buffers do, so the slices' capture
clock arrives late against the steering registers at FF. The next attempt is
to balance the tree at both corners, or to let the slices' pins take an
earlier clock with the setup that the slice outputs leave, judged at global
routing before any route.
