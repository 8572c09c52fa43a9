.. ===========================================================================
.. release_notes.rst : releases of Baroghil-HA and what each changed
.. ===========================================================================

=========================
Baroghil-HA Release Notes
=========================

Each release below names the commit from which ``make signoff`` builds it
and the runs that signed it off (see the run table and records). Figures
are the ``signoff`` command's on extracted wires unless a project script is
named. Power figures are estimates, because the register files have a
typical view only.

1. Release 1.2 (in work)
========================

Release 1.2 keeps the function, the RTL, both testbenches, the constraints
and every limit of release 1.1, and removes most of the top's hold buffers
at their cause. Release 1.1's top carries 6,920 of them: 61% on scan chain
hops whose hold is met by 17 ps before any repair and which the flow's
20 ps margin buffered, and 26% on the paths into the slices, whose
registers the tree builder clocked up to 150 ps after the north band's
(run R046). The slices' clock pins are now driven by a spine of the top's
own along the channels, balanced against the north band's registers
(specification section 9), and the flow's hold margin is 10 ps, from the
measured gap between its estimate and extraction, with the ECO stage
repairing the rest on its own extraction (section 11.5).

The following table gives the figures so far against release 1.1's.

===============================  ==============  ==============  ==============
Item                             Release 1.1     Spine trial,    Head of main,
                                 (R045, R046)    routed (R048)   global route
                                                                 (R049)
===============================  ==============  ==============  ==============
hold buffers (bound 2,000)       6,920           1,862           1,676
own instances (bound 32,000)     36,591          31,604          31,384
own cell area                    4,955.7 um2     4,592.2 um2     4,575.8 um2
                                                 (own sum)       (own sum)
slice pins' spread, SS / FF      241 / 176 ps    35 / 28 ps      16 / 15 ps
===============================  ==============  ==============  ==============

Release 1.2 is not signed off. The ECO stage's route on the routed trial
stopped with 117 violations, and the head of main has not been routed in
detail (``signoff/pending``).


2. Release 1.1
==============

Release 1.1 is commit 63eec5a. It records a configuration fault that
release 1.0 left unseen (review case R1): a node outside the participant
mask can be handed a modified line and is never snooped, so later readers
of the line get stale memory. A request from such a node (``RD_SHARED``,
``RD_OWN`` or ``WB``) now sets bit 3 of ``ERROR``, ``OUTSIDE_MASK``,
write-one-to-clear, and is served exactly as before, and ``ID`` bits 15:8
read 2 (Baroghil-HA Interface, section 6.1). The slices, every message,
credits, throughput, latency and both resets are unchanged.

The change was made as an ECO, so release 1.0's sources, constraints and
flow stay as they are and ``make signoff`` still builds its databases. The
RTL, bench and model changes are the patch ``eco/outside_mask.patch``, which
make applies to a copy of the sources, and that copy synthesized with the
release's settings is the ECO's reference netlist. A script
(``flow/ha_top/eco_outside_mask.tcl``) enters the change into the routed top
by query: 109 new cells on base layers (the release holds no spare cells),
the compare beside the mask in the south band, the request carried down a
channel by repeaters, and the new flag on core chain 33, with every start
cell locked. The top's repair stage then runs unchanged on its own
extraction. The plan is the ECO plan (``doc/eco_outside_mask.rst``),
reviewed before the patch was written (rows E1 to E9 of the design review).

One ``make signoff`` from a clean checkout of 63eec5a (run R045) rebuilt
every level. The slice was identical to run R037. The top took another path
than release 1.0's build in its repair after global route (7 setup buffers
against 8), and its flow gained a second ECO pass in mode shift that repairs
the hold of the chains' input nets alone to 10 ps against ``clk_scan``,
which the flow does not time (runs R044, R045). Release 1.1's figures are
these.

===============================  ==========================  ==========================
Item                             Top (R045)                  ECO'd top (R045)
===============================  ==========================  ==========================
Sign-off                         SIGNOFF PASS, 29 checks     SIGNOFF PASS, 30 checks,
                                                             with ``[frozen]`` and goals
Setup func SS / TT / FF          +10.6 / +303.6 / +460.4 ps  +10.1 ps at SS
Hold func SS / TT / FF           +23.1 / +21.5 / +4.0 ps     +3.4 ps at FF
Hold shift SS / TT / FF          +17.2 / +16.3 / +4.0 ps     +3.4 ps at FF
Flat timing, func slow / fast    +10.6, +23.1 / +460.4,      pass
(setup, hold)                    +4.0 ps
Flat timing, shift slow / fast   +1,195.4, +17.2 /           pass
(setup, hold)                    +1,224.2, +4.0 ps
Worst slew, capacitance          294.8 ps, 19.8 fF
Port skew, clock slew            37.1 ps, 33.7 ps
IR drop VDD / VSS                1.74% / 1.79%
Power (estimate)                 135.46 mW
Cell area                        4,955.7 um2
Own placed instances             36,591
ECO goals                                                    109 cells added, none
                                                             removed, resized or moved,
                                                             282 nets rerouted
Hand-off                         run B014, 23 loads pass
===============================  ==========================  ==========================

The ECO built on release 1.0's own top (runs R040 and R041, commit c8a8bb0)
gave SIGNOFF PASS with 31 checks, setup at SS +10.4 ps and hold at FF
+4.0 ps, and its views were checked by run B013.

3. Release 1.0
==============

Release 1.0 is commit c3f48b6. Its sign-off consists of the release runs
R037 (slice) and R039 (top), both SIGNOFF PASS, the project's own checks on
the same databases (scan flush of all 36 chains, the four-state reset run,
flat timing at slow and fast in both modes, shift domains, floorplan, pins,
layers, cell list, SLVT share and channels), and the hand-off views of run
B011, which every reading tool loads.

===============================  ==========================  ==========================
Item                             Slice (R037)                Top (R039)
===============================  ==========================  ==========================
Setup func SS / TT / FF          +26.1 / +140.9 / +175.5 ps  +11.5 / +307.7 / +464.3 ps
Hold func SS / TT / FF           +32.2 / +19.6 / +10.1 ps    +24.2 / +21.6 / +4.2 ps
Hold shift SS / TT / FF          as func                     +17.7 / +16.1 / +4.2 ps
Worst slew                       270.5 ps                    317.9 ps
Port skew, clock slew            6.1 ps, pass                37.2 ps, 33.0 ps
IR drop VDD / VSS                0.28% / 0.27%               1.74% / 1.79%
Power (estimate)                 15.43 mW                    135.5 mW
===============================  ==========================  ==========================

Release 1.0's databases were built stage by stage across several commits,
and a clean build does not repeat its top. Clean builds at commits fe2bb3c
and 5b646e1 (runs R042 and R044) took another path in the top's repair
after global route (7 setup buffers against 8) and missed hold in shift at
FF by 1.1 ps at a slice's chain input, where the release read +4.2 ps.
Release 1.1 added the pass that repairs it.
