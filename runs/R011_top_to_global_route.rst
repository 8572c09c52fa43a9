.. ===========================================================================
.. R011_top_to_global_route.rst : the top against the routed slice
.. ===========================================================================

=====================================
R011 Top to Global Route
=====================================

1. Run
======

``make top-final`` (8 threads) ran at commit 176a310 against views of the
routed slice of run R007: the abstract LEF and one Liberty per corner, each
written in a session of its own from the slice's SDC without port drivers
and with extracted wires. The views give the slice a clock insertion of 221
to 232 ps at the slow corner and 112 to 119 ps at the fast one. Placement
took 10 minutes, the tree and its repair 4, global routing with its repair
34. Detailed routing started at 10:57. Its first pass took 36 minutes and
ended with 13,529 violations, most of them M3 spacing (674), M2 end-of-line
(650) and M2 spacing (304); the second pass was still running when this
record was written, so neither the GDS nor a sign-off run of the top exists
yet.

2. Clock tree
=============

The tree's repair, after the SDC was read again on the built tree, reached
+10.3 ps of setup and +9.95 ps of hold at both corners, with 7 setup buffers,
27 resized cells and 2,195 hold buffers. The slices' clock pins are on a
macro tree about 350 ps ahead of the registers' tree, which is delayed to
meet the slices' registers. At the slow corner the top's own registers
still spread from 677 ps (request pin registers) to 902 ps (register block),
and the mesh-stop port registers alone over about 150 ps, which sign-off's
rule for port registers (within 5% of the period or 30 ps of their mean)
will judge.

3. Global routing
=================

Global routing ended without overflow, and the top's layers are lightly used
(M2 10.6%, M3 8.7%, M4 10.4%, M5 4.9%, M6 9.3%, M7 1.3%), because the bands
are sparse and the slices' abstracts close M1 to M6 over them. Repair on the
global-route wires then took 17 minutes.

==============================  =========================================
Step                            Result
==============================  =========================================
Design repair                   560 slew misses, 543 buffers in 335 nets,
                                364 cells resized
Setup repair                    515 endpoints, +11.2 ps after, 26 buffers
Hold repair                     547 endpoints (worst at the slices'
                                response inputs, -42 ps), +9.5 ps after,
                                234 hold buffers
Antennas                        none (the kit has no antenna rules)
==============================  =========================================

4. Own checks
=============

On the global-routed top the cell list passes at every saved stage, the SLVT
share is 12.8% (31,107 logic instances), the channels are 11.916 um at the
widest, the 306 north pins are in the stop's order, the 162 south pins are on
their edge, the slices are R0 and fixed, and no signal leaves M2 to M7.

5. Not checked
==============

Detailed routing, fill, GDS, the top's sign-off run, flat timing (which reads
the top's sign-off extraction), the top's IR drop and power are not run.
``signoff run --early`` on the global-routed database and the function
groups (design, bench, coverage, mutants) ran on their own (run R012).
