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
