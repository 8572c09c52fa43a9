.. ===========================================================================
.. R045_signoff_one_command_shift_pass.rst : make signoff with the shift pass
.. ===========================================================================

===========================================================
R045 One make signoff from a Clean Checkout with Shift Pass
===========================================================

1. Run
======

``make signoff NUM_CORES=14`` ran once from a clean checkout of commit
63eec5a into an empty build folder, with ``make eco`` as its last step. It
took 4 h 39 min (16:55 to 21:34 UTC), and all 15 steps passed. The commit adds a second pass of the top's ECO stage
(``make top-eco-shift``), and nothing else in either flow changed since run
R044.

2. Cause and fix
================

Run R044 rebuilt the top on its pinned thread counts and still took another
path than release 1.0 in the repair after global route (7 setup buffers
against 8). The rebuilt top then missed hold in shift at FF by 1.1 ps at
``scan_in[0]`` to ``u_slice0/scan_in[0]``, where release 1.0 read +4.2 ps.
The input that made run R043 repeat the release was not found. This run's
global route again inserted 7 buffers, and its router passes repeated run
R044 count for count (13,472, 2,313, 1,424, 43, 6, 6, 0), so a clean build
on this kind of machine gives the same top each time.

The cause of the thin margin is in the constraints of the flow, not in the
route. The flow times the chains' inputs against ``clk_core`` (mode flow),
and sign-off times them against ``clk_scan`` in shift. The flow's hold repair
therefore never sees the shift-mode figure at a chain input, and the ECO
stage, which repairs in func, does not either.

The fix runs the ECO script a second time, in mode shift, on the ECO's
database. Every net outside the cones of the 36 ``scan_in`` ports is held
(do-not-touch) for the pass, because it cannot see setup in func, and hold
is repaired to 10 ps, twice the 5.3 ps by which the two legal builds differed
at that endpoint. Shift gives those paths 4 ns of setup::

    eco before   fast  setup   1224.2 ps  hold      3.6 ps
    eco: 296 chain input nets free, 37291 nets held
    [INFO RSZ-0046] Found 17 endpoints with hold violations.
    [WARNING RSZ-0064] Unable to repair all hold checks within margin.
    [INFO RSZ-0032] Inserted 1 hold buffers.
    eco: 2 nets to route
    eco: 0 router violations

The one buffer (``hold11855``) drives the chain of ``scan_in[0]`` toward
``u_slice0``. The other 16 endpoints under 10 ps are the top's own chain and
register paths on held nets, between +3.6 and +9.8 ps in the ECO's timer.
Before the pass the ECO's timer read +4.0 ps at ``u_slice0/scan_in[0]``, where
sign-off had read -1.1 ps on the same layout in run R044, so the two timers
differ by about 5 ps at this pin.

3. Result
=========

Both levels passed::

    SIGNOFF PASS ha_slice: 28 passed; not applicable: lock, frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS ha_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The checkout lay outside the project's own folder, so the ``lock`` check of
both levels reads N/A, as in runs R042 to R044. The slice is again release
1.0's slice (setup +26.1 ps, hold +10.1 ps, 15.43 mW, as in run R037).

The following table sets the top beside release 1.0 and run R044.

==============================  ==================  ==================  ==================
Item                            Release 1.0 (R039)  R044 (5b646e1)      This run (63eec5a)
==============================  ==================  ==================  ==================
setup buffers, global route     8                   7                   7
router start                    13,250              13,472              13,472
setup func SS / TT / FF         +11.5 / +307.7 /    +10.5 / +303.5 /    +10.6 / +303.6 /
                                +464.3 ps           +460.3 ps           +460.4 ps
hold func SS / TT / FF          +24.2 / +21.6 /     +24.4 / +21.6 /     +23.1 / +21.5 /
                                +4.2 ps             +3.5 ps             +4.0 ps
hold shift SS / TT / FF         +17.7 / +16.1 /     +18.4 / +16.4 /     +17.2 / +16.3 /
                                +4.2 ps             -1.1 ps             +4.0 ps
worst slew, capacitance         317.9 ps, 19.6 fF   not read            294.8 ps, 19.8 fF
IR drop VDD / VSS               1.74% / 1.79%       1.74% / 1.79%       1.74% / 1.79%
power (estimate)                135.45 mW           135.46 mW           135.46 mW
top verdict                     SIGNOFF PASS        SIGNOFF FAIL        SIGNOFF PASS
==============================  ==================  ==================  ==================

The worst hold in shift at FF is now +4.0 ps at
``u_regs.count_req[125]`` (scan input from ``u_regs.count_req[91]``), a path
inside the top's own chain that the flow's hold repair does see. Flat timing
passed at slow and fast in both modes (func setup +10.6 / +460.4 ps, hold
+23.1 / +4.0 ps; shift setup +1,195.4 / +1,224.2 ps, hold +17.2 / +4.0 ps).
All 36 chains flush (slice chains 892 and 893 flops, top core chains 1,588,
1,588 and 1,589, register chain 84), the four-state run passes on both
routed levels, and the shift-domain proof, the final checks, the same-line
check and every self-test pass.

4. Release 1.1
==============

``make eco`` then built release 1.1 on this top. The edit added its 109
cells and routed 175 nets, the repair stage ran on its own extraction, and
the ECO's sign-off passed::

    SIGNOFF PASS ha_top_eco1: 30 passed; not applicable: lock, antenna, rebuilt, faults

The following table sets it beside run R041, the release 1.1 build on
release 1.0's top.

==============================  ==================  ==================
Item                            R041 (on R039)      This run (on R045)
==============================  ==================  ==================
setup func SS / TT / FF         +10.4 / +306.5 /    +10.1 / +303.1 /
                                +462.3 ps           +459.9 ps
hold func SS / TT / FF          +24.2 / +21.4 /     +24.4 / +21.6 /
                                +4.0 ps             +3.4 ps
hold shift SS / TT / FF         +17.4 / +16.0 /     +18.5 / +16.6 /
                                +4.0 ps             +3.4 ps
frozen (pins, pin order,        pass                pass
outline, placement)
cells added, removed, resized,  109, 0, 0, 0        109, 0, 0, 0
moved
nets rerouted (at most 350)     294                 282
equivalence, registers          4,856               4,856
port skew, clock slew           37.4 ps, 33.0 ps    37.9 ps, 33.7 ps
power (estimate)                135.5 mW            135.5 mW
==============================  ==================  ==================

Its own checks passed on its database: flat timing (func slow +10.1 / +24.4
ps, fast +459.9 / +3.4 ps; shift slow +1,194.8 / +18.5 ps, fast +1,224.0 /
+3.4 ps, setup / hold), the shift-domain proof, the final checks, the scan
flush of all 36 chains (chains 32 to 34 at 1,588, 1,589 and 1,589 flops) and
the four-state run.

The worst hold at FF, +3.4 ps in both modes, is at the scan input of
``u_regs.count_req[125]``, the same path inside the top's own chain that is
the worst of the top below it (+4.0 ps). The flow's hold repair sees that
path, and the shift pass frees only the chain inputs, so it is left as the
ECO made it.

5. Step times
=============

Slice sign-off 2,554 s, top views 95 s, top sign-off with the top's build
7,803 s (the shift pass 22 min of it), own checks and self-tests 930 s,
``make eco`` 5,397 s. A 4-thread trial on the slice ran beside the first
40 minutes, and the CI of this commit (15 of 15 steps in 939 s on 6 threads)
beside ``make eco``.

6. Hand-off views
=================

``make handoff`` ran afterwards in the same build folder (run B014, 10 min)
and passed. The cell reports hold 67,333 slice instances (SLVT 15.9%), 292,531
top instances of 176 masters (SLVT 11.0%) and 292,633 for release 1.1 (SLVT
11.0%), none outside the list, and all 23 loads pass, the top's with worst
setup at slow +10.6 ps and hold at fast +4.0 ps (release 1.1: +10.1 and +3.4
ps).

7. Side trial
=============

The same pass was tried on the routed slice of this session's own build,
with a 60 ps margin so that it had work to do. It inserted 15 hold buffers on
the slice's 16 chain input nets and then stopped in its route on DRT-1231
(``u_intake.g_cam[2].address_q[25]`` SI without access point) after 123 and
106 violations, as the slice's ECO stage did in run R027. The slice does not
use the pass, and its row ``slice_eco`` stays open.
