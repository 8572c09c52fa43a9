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
                  rewrites (section 3)
drc               36 of 104 windows; 14,456 markers in 15 rules that stock
                  blocks break too
lvs               traced, no kit deck; the register files are black boxes
================  =========================================================

3. Surviving mutant
===================

The survivor holds the synchronous reset of the same-line bit of entries 7
and 5 (``u_intake.g_row[7].g_pair[5].same_q``) inactive. The bit is written
at the link of either entry. Each use in the intake and entry control passes
it on only under a condition that such a link creates after a reset (the
entry's request in, a pick for service, an answer target whose request is
in), so the stale value is never read. The one exception is a pick that
answers a stray acknowledgement, where the bit reaches only the acknowledge
flag of the pick register, and an answer's completion does not carry it.

``make check-same-line`` shows this on every run of the slice bench, with
the slice RTL and bench of this run (unchanged at commit c3f48b6). A monitor
outside the bench counts a read wherever the bit can reach a chain view or a
register, the exception included, and fails when any of the 276 pairs is
read before its first link after a reset. The run with a reset in
mid-traffic and the whole check gave::

    same_line: reads by use: head 1024242, chain_mate 71254, answer target 9676, answer type 2107
    SAME LINE PASS: test early: 276 pairs, 276 of them read, 1043118 reads after 2 resets
    SAME LINE PASS: 8 runs, 6808121 reads of the same-line bits after their links

Its self-test (``make check-same-line-selftest``) runs the check on a copy of
the RTL whose head view no longer waits for the entry's request, and the
check fails there::

    SAME LINE FAIL: 4 of 8 runs failed, first test early: pair 11/0 read by the chain_mate of entry 11, 19 cycles after reset, before its first link

The monitor's read conditions are copied from the RTL, so a new use of the
bit must be added to them. The order is shown for the stimulus of the
bench's eight runs, not proved for every input.

4. Not checked
==============

The slice's figures inside the top, and flat timing with this slice, wait
for the top to be built against it.
