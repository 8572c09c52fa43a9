.. ===========================================================================
.. R043_top_pinned_threads.rst : the top rebuilt at the pinned thread counts
.. ===========================================================================

============================================
R043 Top Rebuilt at the Pinned Thread Counts
============================================

1. Run
======

``make signoff-top NUM_CORES=14`` ran in the build folder of run R042 after
its checkout moved to commit 6a35887, which pins the top's routing stages
to the release build's thread counts. The stage keys of global route,
detailed route and the ECO stage cover the new settings, so the top was
rebuilt from global route on 13, 13 and 12 threads, and every stage before
it was kept. The sign-off command then read the new top.

2. Result
=========

The rebuilt top is release 1.0's top. The repair after global route, the
router's passes and the ECO stage's log repeat the release build line for
line (times left out), the final netlist is byte for byte that of run R039,
and the GDS differs from it only in the date fields of its library and
cell records. The sign-off run, 1 h 45 min in all with the rebuild,
gave::

    SIGNOFF PASS ha_top: 29 passed; not applicable: lock, frozen, antenna, rebuilt, faults

The ``lock`` check is N/A for the reason given in run R042, so the run
passed 29 checks where the release run passed 30. Its figures are those of
run R039. The following table sets them beside the release build and
run R042.

==============================  ======================  ======================  ======================
Item                            Release 1.0 (R038,      R042 (14 threads)       This run (13, 13, 12
                                R039)                                           threads)
==============================  ======================  ======================  ======================
setup buffers, global route     8                       7                       8
router violations by pass       13,250, 2,159, 1,447,   13,472, 2,313, 1,424,   13,250, 2,159, 1,447,
                                62, 10, 9, 9, 0         43, 6, 6, 0             62, 10, 9, 9, 0
setup func, SS / TT / FF        +11.5 / +307.7 /        +10.5 / +303.5 /        +11.5 / +307.7 /
                                +464.3 ps               +460.3 ps               +464.3 ps
hold func, SS / TT / FF         +24.2 / +21.6 / +4.2    +24.4 / +21.6 / +3.5    +24.2 / +21.6 / +4.2
                                ps                      ps                      ps
hold shift, SS / TT / FF        +17.7 / +16.1 / +4.2    +18.4 / +16.4 / -1.1    +17.7 / +16.1 / +4.2
                                ps                      ps                      ps
IR drop, worst rail             1.79%                   1.79%                   1.79%
power (estimate)                135.45 mW               135.46 mW               135.45 mW
sign-off verdict                SIGNOFF PASS            SIGNOFF FAIL (slack)    SIGNOFF PASS
==============================  ======================  ======================  ======================

3. Not run
==========

This run restarted at global route in an existing build folder, so it is
not the one command from a clean checkout that release 1.1 still needs.
``make eco`` was started on the rebuilt top once this run had ended. Its
edit, on 7 threads, repeated run R041's log line for line (times left out),
with the router at 1,066, 258, 222, 52, 2 and 0 violations. The repair, the
finish, the ECO's sign-off and its own checks had not ended when this
record was written, and their results are not part of it.
