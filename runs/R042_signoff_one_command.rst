.. ===========================================================================
.. R042_signoff_one_command.rst : make signoff as one command, release 1.1
.. ===========================================================================

==============================================
R042 make signoff as One Command, Release 1.1
==============================================

1. Run
======

``make signoff NUM_CORES=14`` ran once from a clean checkout of commit
fe2bb3c (release 1.1) into an empty build folder. The checkout lay outside
the project's own folder, so the ``lock`` check of both levels reads N/A,
as in run R013. The run was stopped by hand 195 s into its last step,
``make eco``, once the top's sign-off had failed (section 3), because that
step would have edited a top that is not release 1.0's.

The steps and their wall times:

==========================  ========  ==========
Step                        Result    Time
==========================  ========  ==========
slice-signoff               PASS      1,929 s
top-views                   PASS      107 s
top-signoff                 FAIL      6,883 s
flat-timing                 PASS      132 s
flat-selftest               PASS      138 s
shift-domains               PASS      20 s
shift-selftest              PASS      21 s
final-checks                PASS      67 s
check-selftest              PASS      164 s
scan-shift                  PASS      215 s
four-state                  PASS      65 s
sim-selftest                PASS      161 s
same-line                   PASS      34 s
line-selftest               PASS      32 s
eco                         stopped   195 s
==========================  ========  ==========

2. Slice
========

The slice repeated run R037 exactly. Its final database and netlist are
byte for byte those of the release build, although R037 routed on 10
threads and this run on 14, and the router's passes read the same
violation counts (12,555, 2,198, 1,978, 34, 5, 5, 0). The sign-off run gave
SIGNOFF PASS with 28 checks, setup +26.1 ps, hold +10.1 ps and 15.43 mW.

3. Top
======

The top did not repeat run R038. Every stage up to the clock tree gave the
same metrics as the release build, which ran on 13 threads. The repair
after global route then added 7 setup buffers where the release build
added 8, moved cells by 35.6 um in total against 11.8 um, and the detailed
route and the ECO stage went on from a different database. Its sign-off
run failed on one hold endpoint in shift at FF::

    FAIL  slack        35 of 36 items passed, 176 s
          fail hold/shift/FF: -0.001142 ns (at least 0), scan_in[0] to
          u_slice0/scan_in[0]; 1 of 10690 endpoints miss, by 0.001142 ns in all
    SIGNOFF FAIL ha_top (not signed off): 28 passed; failed: slack

The same chain input has +3.5 ps in func at FF, where the slice's clock
pin is reached from the core clock and not from ``clk_scan``. The project's
flat timing on the same layout read +0.3 ps of hold in shift at fast, so
the path sits at the edge of its margin at both views. The release top
has +4.2 ps at the same check.

The following table gives the top's sign-off figures against the release
build's.

====================================  ======================  ======================
Item                                  Release 1.0 (R038,      This run (14 threads)
                                      R039, 13 and 12
                                      threads)
====================================  ======================  ======================
setup buffers after global route      8                       7
router violations by pass             13,250, 2,159, 1,447,   13,472, 2,313, 1,424,
                                      62, 10, 9, 9, 0         43, 6, 6, 0
setup func, SS / TT / FF              +11.5 / +307.7 /        +10.5 / +303.5 /
                                      +464.3 ps               +460.3 ps
hold func, SS / TT / FF               +24.2 / +21.6 / +4.2    +24.4 / +21.6 / +3.5
                                      ps                      ps
hold shift, SS / TT / FF              +17.7 / +16.1 / +4.2    +18.4 / +16.4 / -1.1
                                      ps                      ps
flat timing, shift fast hold          +3.0 ps                 +0.3 ps
power (estimate)                      135.45 mW               135.46 mW
====================================  ======================  ======================

4. Cause and fix
================

The thread count was the one input that differed between the two builds,
and the top's result depends on it from the repair after global route
onward, while the slice's does not. The README's figures for release 1.0
rest on the release build's counts, so the top's routing stages now run at
those counts whatever ``NUM_CORES`` is: global route and detailed route on
13 threads and the top's ECO stage on 12 (``flow/ha_top/config.mk``, where
the stages' keys cover them). Release 1.1's edit and repair run on 7 and 12
threads, the counts of run R041, through a file that their keys cover.
Commit 6a35887 makes the change. Run R043 rebuilds the top from global
route with the pinned counts.

5. Not run
==========

The ECO step was stopped, so release 1.1's edit, sign-off and own checks
did not run from this checkout. The one command has still to run at a
commit with the pinned counts.
