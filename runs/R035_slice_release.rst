.. ===========================================================================
.. R035_slice_release.rst : the slice's release run
.. ===========================================================================

==============================
R035 Slice Release Run
==============================

1. Run
======

``signoff run signoff/ha_slice.toml -j 3 --release`` ran from commit 34fd81d
on the routed slice of run R022 and its RTL, bench and constraints, which
have not changed since the sign-off run R026. The release bars allow no
pending row, and the command gave::

    SIGNOFF PASS ha_slice: 29 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults

The run took 36 min at 3 threads.

2. Results
==========

The figures equal those of run R026, as expected for the same layout.

==========================  ===========================================
Figure                      R035
==========================  ===========================================
setup, hold func SS         +26.1 ps, +32.2 ps
hold func FF                +10.1 ps
port skew, clock slew       6.1 ps at SS, 23.6 ps at TT
IR drop                     0.28% against the slice's 0.5% share
power (workload, TT)        15.43 mW, an estimate (register files from
                            their typical Liberty)
utilization                 47.2% against 48%
coverage                    lines 100%, branches 99.1%
mutants                     96.7% in all, 100% in control
DRC                         0 violations; 14,456 markers in 15 rules that
                            stock blocks break too, on 36 of 104 windows
==========================  ===========================================

3. Not covered
==============

The DRC deck ran on 36 of the die's 104 windows, as the command chooses.
LVS traced metal and vias to the cells' pins, because the kit has no LVS
deck, and the register files are black boxes.
