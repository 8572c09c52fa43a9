.. ===========================================================================
.. R026_slice_signoff_pass.rst : the slice of run R022 signs off
.. ===========================================================================

=====================================
R026 Slice Sign-off, SIGNOFF PASS
=====================================

1. Run
======

``signoff run signoff/ha_slice.toml -j 9 --record`` ran on the routed slice
of run R022, from commit 4e6952a. Two earlier attempts on the same layout
ended FAIL on the configuration, not the design: the first on the pending
row for setup at SS, which nothing failed under any more, and the second
(from commit 5c8f02c) on the sign-off configuration's port budget for the
reset and participant mask, which still asked for 1 ns outside. Both were
brought to the specification's 940 ps split, and the third run gave::

    SIGNOFF PASS ha_slice: 28 passed; not applicable: frozen, antenna,
    rebuilt, levels, faults, record

2. Results
==========

The slacks, in ps, compare with run R019 (the layout of run R018) as
follows.

=====  ======  ==============  ==============
Mode   Corner  R019 setup,     R026 setup,
               hold            hold
=====  ======  ==============  ==============
func   SS      -20.1, +25.5    +26.1, +32.2
func   TT      +98.2, +14.1    +140.9, +19.6
func   FF      +123.5, +6.9    +175.5, +10.1
shift  SS      +8,729.9        +8,776.1, +32.2
shift  TT      +8,848.2        +8,890.9, +19.6
shift  FF      +8,873.5        +8,925.6, +10.1
=====  ======  ==============  ==============

The other groups gave these figures.

================  =========================================================
Group             Figure
================  =========================================================
clocks            port skew 6.1 ps at SS (mean arrival 244.8 ps), clock
                  slew 23.6 ps at TT, 0 of 217 port registers over
electrical        worst slew 270.5 ps at SS, worst load 19.3 fF at FF
ir                VDD 0.28%, VSS 0.27% against 0.5%, at the response
                  register file
power             15.43 mW in the workload run at TT (register files from
                  their Liberty, an estimate)
coverage          lines 100% (315 of 315), branches 99.1% (116 of 117)
mutants           29 of 30 and 20 of 20 in control; the survivor is the
                  reset of one same-line pair, which the pair's next link
                  rewrites
drc               36 of 104 windows; 14,456 markers in 15 rules that stock
                  blocks break too
lvs               traced, no kit deck; the register files are black boxes
================  =========================================================

3. Not checked
==============

The slice's figures inside the top, and flat timing with this slice, wait
for the top to be built against it.
