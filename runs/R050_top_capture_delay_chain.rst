.. ===========================================================================
.. R050_top_capture_delay_chain.rst : register tree delayed at its test input
.. ===========================================================================

==================================================
R050 Capture Hold with a Delay at the Test Input
==================================================

1. Run
======

The top was rebuilt from an empty build folder at the head of main with the
register-port change and the outside-mask compare in the RTL, and with a
third timing mode, capture (``test_mode`` 1, ``scan_en`` 0, ``clk_scan`` on
both domain roots). The tree stage then added buffers in series on
``clk_scan``'s way into the register domain's multiplexer alone, until the
register domain's registers clocked with the core registers of the crossing
at SS. The tree database was timed in capture at SS and at FF on placement
estimates with the capture constraints, one corner a session. Nothing was
routed.

2. Result
=========

The first build took the first buffer's effect for the step. That buffer
also took the multiplexer's input off the long ``clk_scan`` net, and moved
the arrival by less than 5 ps, so 41 buffers were added and the registers
clocked 226 ps late. Added in batches, 27 buffers of ``BUFx6f`` brought the
89 register-domain registers from 269.3 ps to 697.4 ps at SS, against 696.8
ps at the 120 core registers across the crossing.

The hold of the paths between the domains in capture then read as follows.

=======  =================  ========  =======  ==================
Corner   Direction          Worst     Median   Under 10 ps
=======  =================  ========  =======  ==================
SS       register to core   -67.4     +62.1    17 of 119
SS       core to register   +109.4    +145.1   0 of 33
FF       register to core   -137.3    -59.4    119 of 119
FF       core to register   +123.6    +137.7   0 of 33
=======  =================  ========  =======  ==================

The worst path at FF runs from ``u_reg_cdc.access_write`` to
``u_regs.mask_refused``. Its launch clock passes the 27 buffers at 8.4 ps
each, about half their delay at SS, and its capture clock passes the core
tree's south leg, whose last two stages (a repair buffer on a long wire and
a leaf buffer) take 63.5 ps and 120.8 ps at FF and scale far less. The two
trees share only the clock port and its input buffer, so each path also
carries 5% of both trees' delay in derates (about 45 ps at FF). The sum of
the worst slacks in the two directions is about -13 ps at FF whatever the
delay, so no delay at the root meets both.

3. Decision
===========

The register domain takes ``clk_scan`` from the core root in the RTL, and
the tree stage moves its multiplexer's test input onto the core tree net,
on the path to the crossing's core registers, that reaches it as early as
the register tree needs (run R051). The two domains then share the clock
path down to that net, and only the register tree and the core tree's last
stages carry derates against each other.
