.. ===========================================================================
.. R029_top_clock_detour.rst : upper slices' clock wires detoured in global route
.. ===========================================================================

==============================================
R029 Top Clock Wires Round the Slices
==============================================

1. Run
======

Five sessions outside the flow read the clock-tree database of trial R028
(views of the signed slice R022, commit 77e6cfa) and ran the global route
with the flow's settings for the kit, without the stage's repair. Each
printed the worst hold paths, the clock path to ``u_slice1``, and the
route guides of the nets that feed the slices' clock pins. One setting
changed between sessions: the layers open to clock nets.

2. What the tree planned and what the router built
===================================================

The hold misses at the slices' inputs come from the clock, not the data.
On the steering path to ``u_slice1/rsp_data[8]`` the launching register's
clock moved by 10 ps between the placement estimate and the global route,
but the slice's clock pin moved by 109 ps at FF.

======================================  ==============  ==============
``u_slice1/clk`` at FF                  placement (M5)  global route
======================================  ==============  ==============
net from ``wire2929``, wire capacitance 22.5 fF         51.1 fF
delay of that wire and pin buffer       39.8 ps         164.1 ps
clock arrival at the pin                252.8 ps        361.8 ps
steering register's clock               313.1 ps        303.6 ps
hold at ``rsp_data[8]``                 +22.5 ps        -96.2 ps
======================================  ==============  ==============

The tree builder puts the buffer that serves an upper slice in the channel
between the slice rows, and its wire model runs straight over the slice to
the clock pin on the slice's north edge. The router did not cross the
slice. The guides of net ``net2928`` (slice 1) run east along the channel
on M2 to M4, north up the vertical channel at x = 270 um on M5 to
y = 222 um, and back west along the north band on M4: about 250 um, where
the straight line is 90 um. The nets of slices 0, 2 and 3 take the same
kind of path (40 to 46 fF). M7, the only layer open over a slice, carried
0.9% of its capacity. At setup, the same paths keep 880 to 980 ps of slack
at SS, so the earlier note that their setup left no room (run R028) was
wrong: the repair at global routing could add the delay, but only slowly
(about three buffers an iteration against 562 endpoints).

3. Clock nets on M6 and M7
==========================

With the clock nets limited to M6 and M7, the router still leaves the
slices for the channels, but on the two lowest-resistance layers.

========================================  ==============  ==============
Hold at FF before repair                  M4 to M7        M6 and M7
========================================  ==============  ==============
``u_slice1/rsp_data[8]``                  -96.2 ps        -5.2 ps
``u_slice0/rsp_data[20]``                 -21.1 ps        -10.7 ps
``u_slice3/rsp_data[2]``                  -24.1 ps        -21.0 ps
``u_slice5/rsp_data[2]`` (lower row)      not printed     +120.8 ps
worst endpoint                            -96.2 ps        -61.6 ps, the
                                          (``u_slice1``)  register block's
                                                          scan inputs
worst setup at SS before repair           -45.3 ps        -74.2 ps
========================================  ==============  ==============

The register block's scan inputs and the steering registers' setup are
ordinary work for the repair at global routing, with setup room on the
first and hold room on the second.

4. Fix
======

The top's configuration gives clock nets M6 and M7 alone
(``MIN_CLK_ROUTING_LAYER``), and the tree builder's wire model is now the
mean of their resistance and capacitance in place of M5's (commit
389101f). Run R030 builds the tree and routes with both.

5. Not checked
==============

Why the router will not cross a slice on M7 was not found. The slice's
abstract blocks M1 to M6 only, and M7's straps take 5% of its tracks.
The register block's -61.6 ps with M6 and M7 was not traced.
