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

1. Release 1.2
==============

Release 1.2 mends two faults of release 1.1's top and lays the top out once
with every change since release 1.0.

- Register port. A requester may hold ``reg_req`` after ``reg_ack`` for as
  long as it likes. If a core reset came in that time, the read was made
  again once the reset had ended, and its acknowledge answered the
  requester's next access with the wrong data. A register reset in that
  time started a new access with whatever the bus then carried, and a core
  reset just before a ``clk_reg`` edge could let the requester take an
  acknowledge that the block did not count. An access whose ``reg_ack`` was
  1 at a ``clk_reg`` edge now counts as acknowledged until ``reg_req`` falls,
  across a reset of either domain, and is neither made nor acknowledged
  again. ``reg_ack`` now comes straight from a register, so it falls at the
  first ``clk_reg`` edge of a reset rather than at once, and ``reg_req``
  must be 0 at an edge of the power-up register reset (Baroghil-HA
  Interface, sections 2.3, 7.1 and 7.2). ``ID`` still reads revision 2.
- Scan capture. The capture cycle of a scan pattern was timed in no mode,
  and the register domain's tree took ``clk_scan`` about 400 ps ahead of the
  core's, so the 152 paths between the domains raced on every capture
  pulse. Capture is now a sign-off mode of the top, and the register
  domain's multiplexer takes its test clock from a branch of the core tree,
  chosen by the tree stage so that both directions meet hold at SS and FF
  (specification sections 2.3 and 9, runs R050 to R052).

The outside-mask compare of release 1.1 is in the RTL, bench and model, so
the top needs no ECO. The ECO's patch and scripts stay in the tree outside
the build and run at commit 63eec5a. The top's clock distribution to the
slices (a spine of the top's own) and its hold margins come from the work
on the top's hold buffers (runs R046 to R049), which is deferred. The slice
is unchanged.

The top's figures against release 1.1's are these (run R052, sign-off on
extracted wires).

===============================  ==========================  ==========================
Item                             Release 1.1 (R045)          Release 1.2 (R052)
===============================  ==========================  ==========================
Sign-off                         SIGNOFF PASS                SIGNOFF OPEN, 29 checks,
                                                             goals open
Setup func SS / TT / FF          +10.6 / +303.6 / +460.4 ps  +19.9 / +310.3 / +432.3 ps
Hold func SS / TT / FF           +23.1 / +21.5 / +4.0 ps     +18.6 / +13.0 / +3.1 ps
Hold shift SS / TT / FF          +17.2 / +16.3 / +4.0 ps     +12.6 / +9.5 / +3.1 ps
Hold capture SS / TT / FF        not timed                   +12.6 / +9.5 / +3.1 ps
IR drop VDD / VSS                1.74% / 1.79%               1.74% / 1.79%
Power (estimate)                 135.46 mW                   135.59 mW
Cell area                        4,955.7 um2                 4,614.9 um2
Hold buffers (own count)         6,920                       1,808
Own placed instances             36,591                      32,027
===============================  ==========================  ==========================

Release 1.2 is not signed off. Its hold at FF of +3.1 ps meets the limit
but misses the project's goal of +4.0 ps, its power misses its goal by
0.13 mW, and the own bound on own instances is missed by 27
(``signoff/pending``). The databases were built stage by stage in one
build folder, and no ``make signoff`` from a clean checkout has run on this
release. ``make handoff`` on those databases wrote every view of both levels
and loaded each in the tool that uses it (run R052).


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
