.. ===========================================================================
.. R010_slice_eco_trial.rst : repair on the routed slice, first trials
.. ===========================================================================

================================
R010 Slice ECO Trial
================================

1. Run
======

``flow/common/eco.tcl`` read a copy of the routed slice of run R007
(``5_route.odb``) with both corners, extracted its wires with the kit's
rules, and tried to repair the misses that sign-off run R009 found. Six
attempts ran on 4 threads in a scratch folder. None reached a routed
database, so the finish of the slice still takes the unrepaired route.

2. What worked
==============

The extraction in the ECO session reproduced sign-off's setup figure
exactly::

    eco before:
    worst slack max -30.2
    worst slack min 5.0
    tns max -59.4

The four ICGx1 cells in front of the register files were replaced by ICGx2.
With placement-estimated wires and margins of 20% on slew and 50 ps on
setup, the resizer cleared setup by its own estimate (+50.1 ps) with 155
resized cells and 54 hold buffers, and 255 nets were marked to be routed
again.

3. What failed
==============

The following table gives each attempt and how it ended.

=====  ==============================================  =====================================
Try    Change                                          End
=====  ==============================================  =====================================
1      repair on the read SPEF                         EST-0027, then makeBufferedNet failed
                                                       on every move; stopped
2      wires estimated from global routing             EST-0104, inconsistent parasitics
                                                       after the port buffers were added
3      the estimate after the port buffers             EST-0005, no global route in memory
4      a fresh global route before the estimate        RSZ-0074, a tree from global routes
                                                       found 1 of 7 pins
5      fresh global route, placement estimate          the router read 652,379 violations
                                                       from 30% of its first pass on; stopped
6      incremental global route only                   652,368 violations at the same point;
                                                       stopped
=====  ==============================================  =====================================

The markers that the router printed in the last two tries sit on M2, for
example on ``net4437``, a branch of the scan enable. Their cause was not
found in this session. A control run that read the same database and
routed it again without any edit reached 20% of its first pass with no
violation, on 2 threads, and had not reached the 30% mark when this
landed.

4. Not checked
==============

No database came out, so nothing of the repair was measured after routing.
The ECO stage stays out of the slice's finish (``make slice-eco`` runs it
alone), and the misses of run R009 stay open.
