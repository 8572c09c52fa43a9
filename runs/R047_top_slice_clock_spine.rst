.. ===========================================================================
.. R047_top_slice_clock_spine.rst : slices clocked from a spine of the top's own
.. ===========================================================================

==============================================
R047 Slice Clock Spine (trial at global route)
==============================================

1. Run
======

A trial build folder took run R046's placed top and rebuilt the tree and
the global route with the slices' clock pins taken off the builder's tree
and driven by a spine along the channels (``flow/ha_top/clock_repair.tcl``,
specification section 9). Every other setting was release 1.1's, the hold
margin of 20 ps included, so that the clock change is judged alone. Nothing
was routed in detail.

2. Attempts
===========

Four builds led to the spine as it stands.

========  ==========================================  ==========================
Build     Change                                      Outcome
========  ==========================================  ==========================
a         slices disconnected before the tree         the builder cloned the
                                                      clock multiplexer to split
                                                      4,767 sinks into two trees
                                                      and balanced them with 9
                                                      delay buffers; stopped
b         a root buffer beside the multiplexer        the builder skipped the
          before the tree                             core clock (CTS-0105, net
                                                      already buffered); stopped
c         builder's slice tree taken out after the    5,400 hold buffers after
          tree, spine from its root net               the tree; the global route
                                                      still overflowed after 110
                                                      extra iterations; stopped
d         as c, with the nets below the halves        overflow 0 after 11 extra
          cleared of the root's non-default rule      iterations, as release 1.1
========  ==========================================  ==========================

In build c the new nets had taken the root net's non-default rule, which
the builder keeps on its trunk only. The overflow sat in the gcells along
the lower slices' north edges beside their clock pins, where the slices'
scan nets enter (``u_slice7/scan_in[3]``, ``u_slice5/scan_in[2]``), and the
router disabled the rule on those clock nets one at a time
(``GRT-0273``). Moving the lower slices' pin buffers into the middle of the
row channel did not cure it; dropping the rule on the leaf nets did.

3. Clock after the spine
========================

The spine needed no delay buffer at its root and no trim. The target at
the slice pins, the north band's mean arrival at SS less the slice's mean
insertion of 190.5 ps, was 506.2 ps, and the lower slices met it within
1 ps while the upper ones, with 85 um more wire up their channel, came
26 ps later. With the global route's wires the clock arrival (late, rise) is
this, against run R046 at the same stage.

=========  =============  =============  =============  =============
Slice      R046 SS        R047 SS        R046 FF        R047 FF
=========  =============  =============  =============  =============
u_slice0   587.4          511.6          364.2          292.7
u_slice1   467.0          514.0          269.8          295.0
u_slice2   486.4          504.3          286.1          286.3
u_slice3   533.1          503.3          321.4          285.4
u_slice4   456.7          477.2          274.4          266.3
u_slice5   373.1          476.1          204.9          265.4
u_slice6   346.6          476.2          188.1          265.5
u_slice7   402.7          474.9          231.3          264.4
=========  =============  =============  =============  =============

Every slice pin is now six cells from the clock port (the multiplexer and
five buffers), with two thirds of its delay in cells at SS and three fifths
at FF, against five to ten cells before. The north band's registers clock at
a median of 645 to 703 ps at SS and 347 to 397 ps at FF by unit, so a
slice's registers (pin plus 190.5 ps at SS, 114 ps at FF) now clock within
40 ps of every north-band unit's median at both corners, where run R046
spread them from 80 ps before to 150 ps after.

4. Hold buffers
===============

==============================  ==========  ==========
Figure                          R046        R047
==============================  ==========  ==========
endpoints repaired after tree   4,589       4,398
hold buffers after the tree     6,571       5,400
hold buffers at global route    349         470
hold buffers in all             6,920       5,870
setup at global route (est.)    +66.0 ps    +64.7 ps
overflow                        0           0
==============================  ==========  ==========

The spine takes about 1,050 buffers off the paths into the slices. The rest
of the 5,870 are the chain hops and ports of run R046, which the 20 ps
margin makes, so the clock change alone cannot reach the release's bound of
2,000. Run R048 adds the margin.
