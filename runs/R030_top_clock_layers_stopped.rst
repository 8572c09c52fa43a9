.. ===========================================================================
.. R030_top_clock_layers_stopped.rst : clock nets on M6 and M7, stopped at global route
.. ===========================================================================

==================================================
R030 Top with Clock Nets on M6 and M7 (stopped)
==================================================

1. Run
======

``make top-final`` (8 threads) ran at commit 389101f from the clock tree
on, with the placement of trial R028, whose inputs are those of the main
line (views of the signed slice R022). The tree was built on the mean RC of
M6 and M7 and the global route gave clock nets those two layers alone. The
run was stopped in the global route's hold repair.

2. Results
==========

==============================  ===================  ===================
Figure                          R028                 R030
==============================  ===================  ===================
tree: setup, hold (estimate)    +11.1 ps, +19.7 ps   +10.5 ps, +19.4 ps
tree: hold buffers              5,535                5,739
port registers at SS (tree)     not measured         616.6 to 701.2 ps,
                                                     mean 649.4 ps, none
                                                     beyond 62.5 ps
global route overflow           0                    0
global route: setup repair      -45.3 to +12.7 ps    -81.8 to -18.5 ps
                                                     (still running)
global route: hold              -153.6 ps at         -182.8 ps at
                                ``u_slice3``         ``u_slice3/req_data[5]``
==============================  ===================  ===================

3. Diagnosis
============

The main line has no buffer beside the slice clock pins, so the buffer in
the row channel (``wire2930``, a ``BUFx16f``) drove slice 7's pin beside
it and slice 3's pin round the vertical channel. A session outside the
flow on this run's tree database read, at FF::

      71.0   18.7   42.2  237.8 ^ wire2930/Y (BUFx16f_ASAP7_75t_SL)
            591.3  196.4  434.2 ^ u_slice3/clk (ha_slice)
                   76.7  510.6   library hold time
                         -137.8   slack (VIOLATED)

The M6 and M7 layers lowered the wire's resistance, but the unbuffered
detour of about 250 um still cost 196 ps and a 591 ps edge. Setup at SS on
the same path was +1,056.5 ps, so hold repair had room but not the pace
(about three buffers an iteration against 728 endpoints).

4. Fix
======

After the tree, each upper slice's clock now runs through three buffers
along the path that the router takes: at the foot of the nearest vertical
channel in the row channel, at its head in the north band, and beside the
pin (commits e82e793 and ef1252d, run R031). The repair after the tree sees their delay.
