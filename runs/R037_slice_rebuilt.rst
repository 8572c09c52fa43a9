.. ===========================================================================
.. R037_slice_rebuilt.rst : the slice rebuilt from an empty build folder
.. ===========================================================================

=======================================
R037 Slice Rebuilt and Signed Again
=======================================

1. Run
======

The build folder was lost with the machine that ran R036, so ``make
slice-final`` (10 threads) rebuilt the slice from its sources at commit
b297ccf, whose slice inputs are those of commit c3b0dd7 (run R022). The
release run ``signoff run signoff/ha_slice.toml -j 3 --release`` then read
it, beside the top's flow.

2. Result
=========

Every stage repeated run R022 exactly, though R022 routed on 6 threads. The
router's passes read the same counts, and the routed wire and vias match.

=========================  ====================  ====================
Item                       R022                  R037
=========================  ====================  ====================
router violations by pass  12,555 to 0 in 7      12,555, 2,198, 1,978,
                                                 34, 5, 5, 0
routed wire                253,659 um            253,659 um
vias                       375,796               375,796
detailed route time        about 2 h, 6 threads  2,083 s, 10 threads
                           on a loaded machine
=========================  ====================  ====================

The release run gave::

    SIGNOFF PASS ha_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

with the figures of runs R026 and R035 (setup +26.1 ps, hold +10.1 ps,
power 15.43 mW, 25,255 cells at synthesis). It took 20 min on 3 threads.

3. Notes
========

The flow repeats across thread counts on this machine, so the slice that
``make signoff`` builds from a clean checkout is the signed layout of run
R022.
