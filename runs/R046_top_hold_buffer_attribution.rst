.. ===========================================================================
.. R046_top_hold_buffer_attribution.rst : where the top's hold buffers come from
.. ===========================================================================

==============================================
R046 Attribution of the Top's Hold Buffers
==============================================

1. Run
======

``make top-grt NUM_CORES=14`` ran at commit b631d45 (release 1.1's flow)
into an empty build folder on a new machine, after ``make slice-final``,
whose slice equals run R037's (375,796 vias). The top's repair after the
tree inserted 6,571 hold buffers at 4,589 endpoints, as the clean build of
the same commit did. The repair after global route inserted 8 setup buffers
and 349 hold buffers, where runs R044 and R045 inserted 7 and about 342, so
this build leaves release 1.1's path after the tree. Its route (below) was
made only to measure the hold estimate against extraction.

``scripts/hold_attribution.tcl`` read the tree's and the global route's
databases with one corner loaded, as sign-off loads one, and with the wires
that each stage's repair saw (placement estimates on the tree's clock wire
model, and the router's guides). It names each hold buffer's stage by the
first database that holds it, and its class by the worst hold path through
it at FF. A second reading took every hold buffer out of a copy of the
tree's database and timed the endpoints as the repair found them.

2. Hold buffers by stage and class
==================================

The 6,920 hold buffers of the global route's database sit on these paths
(FF, global-route wires). Release 1.1's ECO stages add one more, on a chain
input in shift (run R045).

==================================  ==========  ============  =======
Class                               Tree        Global route  Total
==================================  ==========  ============  =======
scan chain, flop to flop            4,042       175           4,217
top register to slice input         1,751       57            1,808
port to register                    704         69            773
top register to top register        11          42            53
slice output to top register        35          4             39
scan chain, ports and slices        23          0             23
scan enable                         5           2             7
total                               6,571       349           6,920
==================================  ==========  ============  =======

3. The largest class: scan chain hops
=====================================

Almost every hop of the top's three core chains carries a buffer. With the
buffers taken out, the hold slack at the 4,849 scan inputs of the top's
flops read as follows at FF after the tree (placement estimate).

=========================  =======
Figure                     Value
=========================  =======
scan inputs                4,849
slack under 0 ps           122
slack under 5 ps           249
slack under 10 ps          524
slack under 20 ps          4,026
slack at p10 / median      +9.6 / +17.2 ps
=========================  =======

A hop is a flop's ``QN`` straight into its neighbour's ``SI`` (4,829 of
4,845), both on one leaf or on neighbouring leaves. The hold is met with a
median of 17.2 ps before any repair, and the repair buffers the hop only
because the flow asks for 20 ps (``HOLD_SLACK_MARGIN``). The margin, not
the clock, makes this class.

4. The second class: top registers into the slices
==================================================

Here the clock is the cause. The tree builder drives the eight slice clock
pins from a macro tree of its own (3 levels, 312 um of wire a sink on
average), balanced against the registers with 3 delay buffers on the
register tree's trunk, and the upper slices then get the clock feed of run
R029 on top. The clock arrival (late, rise) after the tree's repair, with
the split of each pin's clock path into cell and wire delay, is this.

=========  ======  ======  ======  ======  ======  ======  =======
Slice      SS pin  cell    wire    FF pin  cell    wire    levels
=========  ======  ======  ======  ======  ======  ======  =======
u_slice0   613.1   400.2   213.0   382.0   216.0   166.0   10
u_slice1   486.0   329.3   156.7   282.6   173.2   109.5   8
u_slice2   507.6   338.9   168.7   300.2   178.5   121.7   8
u_slice3   555.0   368.7   186.3   336.0   197.1   138.9   9
u_slice4   486.8   305.0   181.8   296.3   160.3   136.0   7
u_slice5   402.3   266.8   135.5   226.2   137.0   89.2    6
u_slice6   379.8   243.9   136.0   212.7   122.8   89.9    5
u_slice7   428.7   274.1   154.5   249.7   141.6   108.1   6
=========  ======  ======  ======  ======  ======  ======  =======

The slice's own tree adds 172.4 to 208.5 ps at SS and 102.6 to 125.4 ps at FF
(the view's minimum and maximum clock tree paths). The top's registers
clock as follows (late arrival, rise, in ps).

===============  ======  ==================  ==================
Unit             Flops   SS min / median /    FF min / median /
                         max                  max
===============  ======  ==================  ==================
``u_steer``      1,311   612 / 666 / 687     343 / 385 / 400
``u_merge_mem``  2,044   613 / 644 / 685     344 / 364 / 399
``u_merge_cmp``  922     614 / 627 / 673     343 / 350 / 389
``u_regs``       414     682 / 692 / 710     393 / 402 / 413
===============  ======  ==================  ==================

A slice's registers therefore clock between 80 ps before (``u_slice6``) and
150 ps after (``u_slice0``) the north band's median at SS, and between 40 ps
before and 130 ps after it at FF. The clock paths to the registers are about
a quarter wire; those to the slices are a third wire at SS and two fifths at
FF, so they do not scale with the corner as the registers' do. The view
asks for 69 ps of hold at a slice input at FF (``cfg_participants[0]`` of
``u_slice0``), close to the slice's own insertion. With the buffers taken
out, 702 of the 1,968 slice inputs read under 20 ps and 614 under 0 ps, down
to -77 ps.

The 520 ps of skew that the tree stage's own report prints between
``u_steer.slice_rsp_data[157]`` and ``u_slice0`` mixes two corners: with both
loaded, ``report_clock_latency`` gives the minimum over the corners (FF,
302.4 ps) and the maximum (SS, 614.3 ps plus 208.6 ps inside). At one corner
the skew between a slice's registers and the north band is the 80 to 150 ps
above.

5. Account of runs R025, R028 and R029
======================================

Those runs explained the misses at the slice inputs: a tree balanced at SS,
long clock wires to the upper slices that do not scale with the corner, and
about 85 ps of view hold at FF. This run confirms the second point with the
split above and puts the view's hold at 69 ps, and it corrects the weight of
the whole: the slices take 26% of the hold buffers, and the chain hops,
which R025 to R029 did not look at, take 61% for a margin alone.

6. Hold estimate against extraction
===================================

The route of this build was extracted by the ECO stage's method (OpenRCX
with the kit's rules, which read the sign-off figure exactly in run R039)
and timed at FF in mode flow, endpoint by endpoint, against the global
route's estimate of the same netlist (``scripts/hold_correlation.tcl`` and
``scripts/hold_correlation.py``). The error is the estimated slack less the
extracted one, over the endpoints under 50 ps extracted, in ps.

========================  ======  ======  ======  ======  ======
Endpoints                 Count   Median  p90     p99     Max
========================  ======  ======  ======  ======  ======
scan input of a flop      4,667   +0.5    +2.3    +9.7    +25.9
other register input      4,350   +0.8    +2.2    +12.3   +33.1
slice input               356     +6.0    +16.6   +22.7   +24.8
output port               36      +14.4   +16.0   +18.3   +18.3
all                       9,418   +0.7    +3.0    +15.9   +33.1
========================  ======  ======  ======  ======  ======

The estimate is within 3 ps for nine endpoints in ten. What decides the
margin is the error on the endpoints that the repair leaves at it. The 335
endpoints that the global route's repair left between 19.5 and 22 ps read
+0.3 ps at the median, +5.3 ps at the 90th percentile and +14.1 ps at the
99th (+15.9 ps at most). At a 10 ps margin, 8 of them (one in forty) would
read below zero at extraction, down to -5.9 ps, and 38 below 5 ps, which is
work for the ECO stage on its own extraction. The 20 ps margin is twice what
the scan inputs need at the 99th percentile. The slice inputs read 6 ps
kind at the median, from the slices' clock wires, which the router takes
round the slices.

7. Not checked
==============

The buffers of the ECO stages were not classified on this build, which
stopped after global route. The classes rest on the worst hold path through
each buffer, so a buffer shared by two kinds of path counts once.
