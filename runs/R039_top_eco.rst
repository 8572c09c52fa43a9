.. ===========================================================================
.. R039_top_eco.rst : the ECO stage on the routed top
.. ===========================================================================

==========================
R039 ECO on the Routed Top
==========================

1. Run
======

``make top-eco`` (12 threads) read the routed top of run R038, extracted
it with the kit's rules, repaired it in mode func at SS and FF, legalized
the changes and routed the touched nets again. ``make top-final`` took its
database, and ``signoff run signoff/ha_top.toml -j 15 --release`` read the
result.

Two faults of the stage showed on the top. Its figures took the slack of
the first path that the timer returned, and the top's several path groups
gave a list, on which the property lookup stopped (STA-2201). The worst
path of each group is now sorted first. Repair also left the slew pin as
it was: it judges a wire by its Steiner length, which for this 80 um
connection gives a sharp edge, while the router had taken it as 38.3 fF of
wire. The stage now gives each load that extraction still reads over the
limit a buffer halfway along its net.

2. Result
=========

The stage's own timer read what sign-off had read, and met it.

=============================  ====================  ====================
Item (ECO's timer, func)       Before                After
=============================  ====================  ====================
setup, SS                      -2.4 ps (TNS -3.8)    +11.5 ps
hold, SS and FF                +30.1, +4.5 ps        +30.8, +4.2 ps
slew over 320 ps               1 pin (334 ps)        none
=============================  ====================  ====================

Repair resized 8 cells (3 up, 5 to a faster threshold voltage) and split
one net at a buffer. Legalization moved neighbours, so 25 nets were routed
again, and the router read 265, 42, 41, 3, 3 and 0 violations in 6
passes. The stage took 33 min.

3. Release run
==============

The release run on the result gave::

    SIGNOFF PASS ha_top: 30 passed; not applicable: frozen, antenna,
    rebuilt, faults

It took 46 min on 15 threads, of which the DRC group's 314 windows took
the most (the group ended 44 min into the run). The slice's release run
R037 stood in place for the levels check.

=================================  ====================  ====================
Item                               R038 (before)         R039 (after the ECO)
=================================  ====================  ====================
setup, func, SS, TT, FF            -2.4, +307.1, +464.3  +11.5, +307.7, +464.3
                                   ps                    ps
hold, func, SS, TT, FF             +24.3, +21.4, +4.5    +24.2, +21.6, +4.2
                                   ps                    ps
setup, shift, SS                   +1,195.3 ps           +1,195.3 ps
hold, shift, SS, TT, FF            +17.8, +15.7, +4.5    +17.7, +16.1, +4.2
                                   ps                    ps
slew over 320 ps, SS               1 pin (334.0 ps)      none (worst 317.9 ps)
capacitance, SS                    passes                19.6 fF against 23.0
port-register skew, SS             36.8 ps               37.2 ps
clock slew at TT                   33.0 ps               33.0 ps
IR drop, VDD and VSS               1.74%, 1.79%          1.74%, 1.79%
power (estimate)                   135.5 mW              135.5 mW
DRC, LVS                           pass                  pass
gate-level runs                    24 of 24              24 of 24
mutants                            30 of 30, 20 of 20    30 of 30, 20 of 20
coverage, lines and branches       100%, 100%            100%, 100%
=================================  ====================  ====================

4. Found and left
=================

The worst slew after the ECO, 317.9 ps at ``u_regs.error_seen[16]`` at
SS, sits on a neighbour of the net that the ECO split, routed the same way
through the south band. It passes, with 2 ps to spare.
