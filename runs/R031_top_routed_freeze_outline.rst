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
