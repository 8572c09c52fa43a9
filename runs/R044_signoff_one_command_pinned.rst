.. ===========================================================================
.. R044_signoff_one_command_pinned.rst : make signoff at the pinned counts
.. ===========================================================================

=====================================================
R044 One make signoff from a Clean Checkout of 5b646e1
=====================================================

1. Run
======

``make signoff NUM_CORES=14`` ran once from a clean checkout of commit
5b646e1 into an empty build folder, with ``make eco`` as its last step. It
took 3 h 52 min (09:39 to 13:31 UTC) and ended with exit status 2.

2. Result
=========

The slice again rebuilt as release 1.0's slice and passed. The top did not,
although its global route and detailed route ran on the pinned 13 threads
(``ORD-0030 Using 13 thread(s)`` in both logs). Its repair after global route
inserted 7 setup buffers, the router started at 13,472 violations, and the
sign-off figures are those of run R042, not of run R039::

    SIGNOFF FAIL ha_top (not signed off): 28 passed; failed: slack; not applicable: lock, frozen, antenna, rebuilt, faults
    hold/shift/FF -0.001142 ns (at least 0), scan_in[0] to u_slice0/scan_in[0]; 1 of 10690 endpoints miss

Release 1.1's edit then ran on that top, and its own sign-off failed on the
same endpoint::

    SIGNOFF FAIL ha_top_eco1 (not signed off): 29 passed; failed: slack; not applicable: lock, antenna, rebuilt, faults
    hold/shift/FF -0.000791 ns (at least 0), scan_in[0] to u_slice0/scan_in[0]; 1 of 10692 endpoints miss

The following table sets the figures beside the release and run R042.

==============================  ==================  ==================  ==================
Item                            Release 1.0 (R039)  R042 (fe2bb3c)      This run (5b646e1)
==============================  ==================  ==================  ==================
slice verdict                   SIGNOFF PASS        SIGNOFF PASS        SIGNOFF PASS
slice setup / hold              +26.1 / +10.1 ps    +26.1 / +10.1 ps    +26.1 / +10.1 ps
slice power                     15.43 mW            15.43 mW            15.43 mW
top setup buffers, global route 8                   7                   7
top router start                13,250              13,472              13,472
top setup func SS               +11.5 ps            +10.5 ps            +10.5 ps
top hold func FF                +4.2 ps             +3.5 ps             +3.5 ps
top hold shift FF               +4.2 ps             -1.1 ps             -1.1 ps
top verdict                     SIGNOFF PASS        SIGNOFF FAIL        SIGNOFF FAIL
ECO top setup SS / hold shift   +10.4 / +4.2 ps     not run             +9.7 / -0.8 ps
FF (release 1.1)                (R041)
ECO top verdict                 SIGNOFF PASS        not run             SIGNOFF FAIL
==============================  ==================  ==================  ==================

Flat timing, the shift-domain proof, the final checks, the scan flush of all
36 chains, the four-state run, the same-line check and every self-test
passed on the top, and the ECO top's own checks passed as well. Its flat
timing did not run, because its step waits for its sign-off.

3. Diagnosis
============

The pinned thread counts of commit 6a35887 did not make the top repeat the
release. At 13 threads the clean build gave exactly the result of run R042
at 14 threads, so the thread count is not the cause that run R042's record
gave. Run R043, which restarted from global route in run R042's build folder
and repeated the release, therefore took some input that a clean build does
not recreate. That input has not been found. It is not covered by a stage
key, since the keys of every stage up to the clock tree agreed.

4. Not run
==========

The ECO top's flat timing. Step times: slice sign-off 1,695 s, top views
87 s, top sign-off 5,778 s, own checks 1,006 s, ``make eco`` 4,656 s.
