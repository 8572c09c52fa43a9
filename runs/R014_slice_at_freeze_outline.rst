.. ===========================================================================
.. R014_slice_at_freeze_outline.rst : the slice rebuilt at its freeze outline
.. ===========================================================================

=====================================
R014 Slice at the Freeze Outline
=====================================

1. Run
======

``make slice-final`` (5 threads) ran at commit 8ce3f14 from synthesis to GDS.
It carries every fix that run R009 called for:

- the record register file's read clock gate takes a superset enable (some
  entry ready to be served from memory, with room), without the pick's age
  compare,
- the four register-file clock gates are ``ICGx2``,
- the resizer keeps 20% of slew and capacitance in hand and 25 ps of setup,
- each scan output gets a buffer of its own after the chains are stitched,
- the die is the outline proposed for freeze, 121.608 x 76.14 um.

2. Results
==========

The flow's own figures are these.

==============================  ==========================  =========================
Stage                           R007 (126.9 x 79.38 um)     R014 (121.608 x 76.14 um)
==============================  ==========================  =========================
placed over the core            41.0%                       44.3%
tree repair, setup and hold     not recorded                +38.7 ps, +5.2 ps, 1,671
                                                            hold buffers
global route                    no overflow                 no overflow, M2 57.2%
flow setup at global route      +10.9 ps                    +35.4 ps
router violations, first pass   11,734                      12,620
router passes to 0              7 (72 min, 8 threads)       7 (115 min, 5 threads)
routed over the core            43.9%                       47.2%
SLVT share                      15.4%                       15.9%
==============================  ==========================  =========================

The router went 12,620, 2,646, 1,856, 51, 3, 3 and 0. Most of the first
pass's violations were M2 end-of-line keep-out (4,083), M2 shorts (1,344) and
M3 spacing (691), as in run R007, only more of them in the smaller core.

3. Own checks
=============

On the final database the cell list, SLVT share (15.9%), outline (1.597:1 on
the site grid), utilization (4,173 um2 of 8,837 um2, 47.2%), macros,
keep-outs, pins, layers and chains (892, 892, 892 and 893 flops) pass. The
scan flush of all four chains passes on the routed database, and the
four-state reset run passes on its netlist: every control output, the scan
outputs included, is known in the 71 cycles after reset. That run failed on
the layout of run R007.

4. Not checked
==============

The top was not rebuilt against this slice, so the top's views, its outline
(552.96 x 276.48 um by the outline script) and its channels at this slice
size are untried. The sign-off run of this layout is run R015.
