.. ===========================================================================
.. R049_top_spine_at_multiplexer.rst : spine rooted beside the multiplexer
.. ===========================================================================

==================================================
R049 Spine Rooted beside the Multiplexer (trial)
==================================================

1. Run
======

``make top-grt`` (3 threads for the tree) ran in a trial build folder from
run R046's placed top with the flow of commit 8a1d013: the spine of run
R047 with its first buffer beside the clock multiplexer, trims before the
lower slices' pins, the hold margin of 10 ps and the ECO margin of 5 ps.
Nothing was routed in detail.

2. Cause
========

A review of the spine of runs R047 and R048 found that the multiplexer
(``u_clk_mux_core.u_select``, an ``AO22x2``) stands in the middle vertical
channel at (277.4, 129.9) um, not in the south band. The spine's first
buffer sat at the channel's south end, 97 um away, so the multiplexer drove
that stub as well as the register tree. Its output slew went from 81 ps to
181 ps at SS, the north band's registers clocked 47 ps later at SS, and the
upper slices' legs, with 85 um more wire than the lower ones, arrived 26 ps
after the target that the balance could only raise. The spine now starts at
the centre of the row channel, 12 um from the multiplexer, and the balance
trims every slice that is early.

3. Result
=========

The builder's register tree came out 60 ps earlier at SS than in run R047,
so the target at the slice pins fell from 506.2 to 446.5 ps. The balance put
3 buffers at the spine's root and one before each lower slice's pin::

    clock spine: target 446.5 ps at the slice pins (north band 636.9 ps, slice inside 190.5 ps)
    clock spine: 3 delay buffers at the root, latest slice pin 452.1 ps
    clock spine: u_slice0  0 trim buffers, pin 452.1 ps, registers 642.6 ps
    clock spine: u_slice4  1 trim buffers, pin 443.0 ps, registers 633.4 ps

With the global route's wires the slice pins read as follows (late, rise,
in ps), with the north band's medians by unit.

==================  ==============  ==============  ==============
Figure              R046            R047            R049
==================  ==============  ==============  ==============
slice pins, SS      346.6 to 587.4  474.9 to 514.0  424.5 to 440.0
slice pins, FF      188.1 to 364.2  264.4 to 295.0  239.4 to 254.6
north band, SS      602 to 656      645 to 703      577 to 632
north band, FF      331 to 378      348 to 397      321 to 368
cells in a pin's    64 to 69%       66 to 67%       67 to 69%
clock path, SS
cells in a pin's    55 to 62%       56 to 58%       60 to 63%
clock path, FF
==================  ==============  ==============  ==============

The eight slices now sit within 16 ps of each other at both corners, and a
slice's registers (pin plus 190.5 ps at SS, 114 ps at FF) clock between the
medians of the merge and steering registers.

4. Hold buffers
===============

The 1,676 hold buffers at global route fall into these classes at FF.

==================================  ========  ========  ========
Class                               R046      R048      R049
==================================  ========  ========  ========
scan chain, flop to flop            4,217     788       777
port to register                    773       638       620
top register to slice input         1,808     401       237
top register to top register        53        28        34
slice output to top register        39        1         2
scan chain, ports and slices        23        0         0
scan enable                         7         6         6
total                               6,920     1,862     1,676
==================================  ========  ========  ========

Setup read +65.3 ps at SS by the estimate (margin 65 ps), hold +10.0 ps,
and overflow 0 after 11 extra iterations, as in release 1.1. The ports keep
620 buffers: the mesh inputs have a hold budget of 0 ps at the registers'
mean arrival, and the input registers in the north band clock after that
mean, so that class is the constraints' and not the margin's.

5. Not checked
==============

This build was not routed in detail, so its own ECO, sign-off and checks
are still to come. Run R048 routed and signed off the spine of run R047
with the same margins.
