.. ===========================================================================
.. R041_eco_outside_mask.rst : the outside-mask ECO and its sign-off
.. ===========================================================================

=====================================
R041 Outside-Mask ECO and Sign-off
=====================================

1. Run
======

``make eco-edit`` (7 threads), ``make eco-repair`` (12 threads) and
``make eco-final`` built release 1.1's top from the released top of runs
R038 and R039, with the edit script, the patch and the configuration of
commit c8a8bb0 and the goals of this record. ``signoff run
signoff/ha_top_eco1.toml`` then ran twice side by side, once with
``--record`` (8 threads) and once with ``--release`` (7 threads), and the
project's own checks ran on the same database. The release holds no spare
cells, so the edit uses base layers.

2. Edit and repair
==================

The edit checked that the reference netlist holds exactly one register
that the layout lacks, ``u_regs.outside_mask``, and lacks none, and that
the read data registers are plain enabled flops. It added 109 cells,
locked every start cell, placed the new cells at most 2.5 um from their
targets, and routed the 175 touched nets from 1,066 violations to 0 in six
passes (31 min). The flag follows ``u_regs.bad_address`` on chain 33 and
takes its clock leaf, which the script traced to ``clk_core_root``
through buffers alone.

The repair stage, working to zero slack, found nothing to mend on its own
extraction, so it added no cell and routed no net (19 min).

====================  =================  =================  =================
Item (ECO's timer)    Release (R039)     Edited             After repair
====================  =================  =================  =================
setup, SS             +11.5 ps           +10.4 ps           +10.4 ps
hold, SS and FF       +30.8, +4.2 ps     +30.9, +4.2 ps     +30.9, +4.0 ps
slew over 320 ps      none               none               none
====================  =================  =================  =================

The new path from the request pin register through the node select to the
flag has +309.2 ps of slack at SS on this extraction, against the 315 ps that
the specification estimates (section 11.6). Its data take 907 ps from the
launch clock, 535 ps of them in the sender, the four repeaters and the
receiver. The flag's hold at FF is +45.9 ps.

3. Goals
========

The ECO's goals are derived from the edit's counts. The edit adds 109
cells and touches 175 nets, and the repair may add one buffer on each of the
8 request wires, the only new nets long enough to need one, so at most 117
cells are added. Start cells are locked through both stages, so none is
removed, moved or resized. The router rips up and reroutes neighbouring
wires where the new ones cross them, which doubled the touched nets in run
R040 (318 for 166), so at most twice 175, 350 nets, are rerouted.

4. Sign-off
===========

Both runs read the same database. The run with ``--record`` gave SIGNOFF
PASS with 30 checks passed and wrote the ECO's row of ``runs/signoff.csv``,
and the release run, which allows nothing open, gave SIGNOFF PASS with 31
checks passed, the record check among them. The
figures of the ECO'd top stand beside release 1.0's below.

====================================  ======================  ======================
Check                                 Release 1.0 (R039)      Release 1.1 (R041)
====================================  ======================  ======================
setup func, SS / TT / FF              +11.5 / +307.7 /        +10.4 / +306.5 /
                                      +464.3 ps               +462.3 ps
hold func, SS / TT / FF               +24.2 / +21.6 / +4.2    +24.2 / +21.4 / +4.0
                                      ps                      ps
hold shift, SS / TT / FF              +17.7 / +16.1 / +4.2    +17.4 / +16.0 / +4.0
                                      ps                      ps
worst slew, capacitance               317.9 ps, 19.6 fF       317.9 ps, 19.6 fF
port skew, clock slew                 37.2 ps, 33.0 ps        37.4 ps, 33.0 ps
IR drop VDD / VSS                     1.74% / 1.79%           1.74% / 1.79%
power (estimate)                      135.5 mW                135.5 mW
coverage, lines and branches          100% / 100%             100% / 100% (551 and
                                                              220)
mutants                               30 / 20                 30 / 20
gate-level runs                       24 of 24                24 of 24
equivalence                           with the release's      with the patched RTL's
                                      netlist                 netlist, 4,856
                                                              registers
frozen (pins, pin order, outline,     not configured          pass, no change
placement)
ECO goals                             not configured          109 cells added (at
                                                              most 117), 0 removed,
                                                              resized or moved, 294
                                                              nets rerouted (at most
                                                              350)
DRC, LVS                              pass                    pass (0 violations)
====================================  ======================  ======================

5. Own checks
=============

The project's checks on the same database pass:

- scan flush of all 36 chains: chains 32 to 34 hold 1,588, 1,589 and 1,589
  flops (1,588, 1,588 and 1,589 in release 1.0), and chain 33 now inverts,
- four-state run, every control output known in 253 core cycles,
- the 152 paths between the top's domains in shift (151 in release 1.0, the
  flag's address leaves added), each on a D input that ``scan_en``
  deselects,
- cell list and SLVT share at the edit, the repair and the final database
  (292,650 instances, SLVT 10.9% of 36,653 logic instances),
- channels, pin order, pin sides, slice orientation and layers.

Flat timing with all eight slices, from both levels' sign-off netlists and
extractions, passes in both modes at slow and fast: func slow +10.4 / +24.2
ps, func fast +462.3 / +3.6 ps, shift slow +1,195.0 / +17.4 ps, shift fast
+1,224.0 / +3.6 ps (setup / hold).

6. Not checked
==============

The pins do not show the core cycle in which an access is taken, so a flag
set one edge late would pass the bench (ECO plan, section 7).
