.. ===========================================================================
.. R051_top_capture_tap.rst : top with capture timed and the register fix
.. ===========================================================================

===============================================
R051 Top with Capture Timed and Register Fix
===============================================

1. Run
======

The top was built to GDS from an empty build folder at the head of main,
against the slice of this session's ``make slice-final`` (identical to run
R037, SIGNOFF PASS with 29 checks, setup +26.1 ps, hold +10.1 ps,
15.434 mW). Its RTL holds two changes after the freeze, each with its
reason:

- ``ha_reg_cdc``: an access whose ``reg_ack`` was 1 at a ``clk_reg`` edge
  stays marked acknowledged until ``reg_req`` falls. Without it, a read
  whose requester held ``reg_req`` across a core reset after the
  acknowledge was made again, and its acknowledge answered the next access.
  The top bench's new case ``held_past_reset`` failed 9 of 18 reads and 9 of
  18 writes on the previous RTL (the ID read returned 0 one cycle after its
  request, or a second acknowledge came while ``reg_req`` was held) and
  passes with the change.
- ``ha_top``: the register domain's multiplexer takes its test clock from
  the core root, so that the tree stage can hang it on the core tree (run
  R050 showed that a delay at a separate root cannot meet capture hold at
  FF).

The outside-mask compare of release 1.1 is part of the RTL, bench and model
from this run on, so the top is laid out once with it. Capture (``test_mode``
1, ``scan_en`` 0) is a sign-off mode of the top.

2. Clock tree
=============

The tree stage's own lines, at SS on placement estimates:

.. code-block:: text

   clock spine: target 468.8 ps at the slice pins (north band 659.3 ps, slice inside 190.5 ps)
   capture: 89 register domain registers at 510.7 ps (174.5 ps below the multiplexer input), 120 core registers across at 715.0 ps
   capture: multiplexer input on clknet_2_0_1_clk_core_root_regs at 554.2 ps, registers 716.6 ps, core 728.7 ps
   capture: 3 delay buffers before the register multiplexer, registers 759.9 ps, core 728.9 ps

Three builds of the tree stage chose the net. The first took the target
from the core registers' arrival measured with the input on the root,
whose long wire slowed the root by 93 ps, and put the register domain
70 ps late. The second took the deepest net that reached the target at the
offset (level 2, ``clknet_2_0_0``, 4 buffers) and the third allowed 40 ps
beyond it (``clknet_2_0_1``, one level deeper, 3 buffers). Capture hold
between the domains on the tree's estimates, one corner a session:

=====  ==========================  ==========================  ==========================
Build  SS, register to core /      FF, register to core /      Sum at FF
       core to register            core to register
=====  ==========================  ==========================  ==========================
1      +99.4 / -7.1 ps             +46.6 / -13.3 ps            33.3 ps
2      +36.8 / +40.3 ps            +6.6 / +8.2 ps              14.8 ps
3      +64.5 / +34.9 ps            +26.1 / +10.4 ps            36.5 ps
=====  ==========================  ==========================  ==========================

3. Route and ECO
================

Global route ended with overflow 0 after 30 extra iterations, and the
detailed route with 0 violations in 8 passes (28 min on 13 threads). The
hold repair inserted 1,431 buffers after the tree (842 endpoints) and 635 at
global route (476), 2,066 in all, and the top places 32,498 instances of its
own. Both exceed the bounds that the own checks ``top_hold_buffers``
(2,000) and ``top_own_cells`` (32,000) hold; run R049, without the two RTL
changes and the tap, read 1,676 and 31,384.

The ECO stage's func pass read setup -5.4 ps at SS and hold -10.2 ps at FF
on its extraction, repaired them to +16.1 ps and +5.1 ps, and routed 99
nets from 259 violations to 0. After its route it read setup +18.1 ps and
hold +0.6 ps at FF. The shift pass found every chain input net above its
10 ps margin, changed no net and left the route clean, so on this top it
is not needed.

The first capture pass read hold -243.2 ps at SS and -248.8 ps at FF
between the domains and was stopped before its repair changed anything. It
loaded both corners, and the register domain's generated clock then took
the slow corner's source latency at the fast corner too. With the fast
corner alone, the same database reads one path under 10 ps,
``u_reg_cdc.request`` to ``u_reg_cdc.u_request_sync.first_stage``, at
-19.9 ps, which a single-corner probe of the extraction confirmed (SS: every
path at +17.2 ps or more). The capture pass now loads the fast corner only.
Built again with that pass, the capture pass repaired the one path and
routed 5 nets from 24 violations to 0. The finish then failed sign-off's
grid check, because ``global_connect`` passes over cells marked
do-not-touch and the three capture delay buffers had no supply net. The
finish now connects them before fill.

4. Sign-off
===========

``signoff run signoff/ha_top.toml --record`` at commit 9755653 read the
following, every mode at every corner on extracted wires.

=======  ==========  =========  ==========  =========  ==========  =========
Mode     SS setup    SS hold    TT setup    TT hold    FF setup    FF hold
=======  ==========  =========  ==========  =========  ==========  =========
func     +18.1       +26.5      +294.0      +14.1      +447.0      +0.6
shift    +1,184.7    +26.5      +1,205.4    +14.1      +1,217.2    +0.6
capture  +1,184.7    +26.5      +1,205.4    +14.1      +1,217.2    +0.6
=======  ==========  =========  ==========  =========  ==========  =========

The worst hold in every mode is
``u_steer.u_rsp1_queue.pin_data[2]`` to
``u_steer.u_rsp1_queue.u_queue.storage[1][2]``, a path of the core domain.
Five endpoints of that queue read under +4.0 ps. The ECO stage had repaired
them to +5.1 ps on its own extraction before its route. The verdict was
SIGNOFF FAIL with 28 checks passed. Only ``goals`` failed, on two of the
project's own goals: ``hold_slack_ns`` (+0.6 ps against +4.0 ps) and
``power_mw`` (135.63 mW against under 135.45 mW). Cell area met its goal at
4,714.5 um2 (release 1.1: 4,955.7 um2). Both misses then went into
``signoff/pending``, and a second run of the same database read
SIGNOFF OPEN with 29 checks passed and ``goals`` open.

The project's own checks on the same databases:

- flat timing (``make check-flat``): pass in func, shift and capture at slow
  and fast, the same slacks as above,
- shift domains: 152 endpoints between the domains, each on a D input that
  ``scan_en`` deselects, and its self-test,
- scan shift: all 36 chains flush (core chains 1,588 and 1,589 flops, the
  register chain 85),
- four-state reset run: slice and top pass,
- final checks: cell list and SLVT share (11.9%) at every saved stage, the
  slice's floorplan and scan checks, the top's channels, pins and layers
  pass; ``top_hold_buffers`` (2,111 against 2,000) and ``top_own_cells``
  (32,544 against 32,000) fail and stand in ``signoff/pending``.

The flat timing self-test passes on this top's sign-off outputs, and a CI
run of the head of main from a clean clone passed its 15 steps. Not run:
``make signoff`` from a clean checkout and ``make handoff``.
