.. ===========================================================================
.. R027_slice_eco_stage.rst : the ECO stage on the routed slice
.. ===========================================================================

================================
R027 Slice ECO Stage
================================

1. Run
======

``make slice-eco`` (4 threads) ran the ECO stage ``flow/common/eco.tcl`` at
commit cfdc080 on a copy of the routed slice of run R018, with the slice's
settings and cell list. The stage reads the routed database and the slice's
constraints in mode func with both corners, extracts the wires with the
kit's rules, and repairs slew and capacitance (20% margins), then setup
(10 ps margin), then hold (5 ps margin, keeping the setup margin). It
legalizes the new and resized cells, routes the touched nets again and puts
the fill back. It then extracts once more for the figures after routing.
``slice-final`` takes the ECO's database when the stage has written one,
and a new route removes it. Commit 230219e later changed only the order of
the stage's last steps and the print of its figures. A control run routed
the unedited database again with the same router settings.

2. Cause of the violations in run R010
======================================

The extraction that the repair needs rewrites every routed wire. Written
out as DEF from the same session, the routed slice holds 56,183 patch
rectangles of the detailed router before ``extract_parasitics`` and 237
after it, and its net section shrinks from 875,468 to 267,941 lines,
because the extractor orders each net's wire and drops the patches. A
router that runs in that session finds the patches missing across the
whole slice. This matches what run R010 saw (652,368 markers of 18 to 36 nm
on M2 and M3 at 30% of the first pass), and with the wires kept as below,
the ECO's first pass read 258 violations at the same point.

The control run read the database without extracting it and routed it
again. Its first pass ended with 110 violations (15 on M1 and 95 on M2,
metal spacing), where the flow's own first pass on the same slice read
11,990, and it was stopped in its second pass to free the threads. The
other suspects did not apply. The database holds guides for all 27,039
routed nets, and the ECO's incremental global route added 26 guide boxes
to the 304,280. The fill is removed before the repair and placed again
after routing. The router runs with the flow's arguments for the kit
(``-droute_end_iter 64 -verbose 1``), with clock nets from M4 as in the
flow.

The stage therefore keeps each net's wire as its global wire through the
extraction and puts it back. The DEF written after that is identical to
the one written before, and a second extraction gives the same SPEF.

3. Results
==========

The repair found little to do on the extracted wires. One cell on the
worst path of run R019 was swapped to SLVT (``_33033_``, ``AND4x1`` from R
to SL), and the slew and capacitance repair added 11 buffers on 10 nets
inside the 20% margins. No endpoint was within 5 ps of hold at either
corner, so no hold buffer was added, and the buffer ``hold4745`` stays.
Legalization moved 27 cells by at most 2.4 um, and 86 nets lost their
wires to be routed again.

The stage's figures, in ps, from its own extraction, are these (mode func).

================  ==========  ===========  ================
Figure            Before      Repaired     Routed, 2 passes
================  ==========  ===========  ================
setup, SS         -20.1       +22.6        +22.2
hold, SS          +27.2       +27.2        +27.0
setup, FF         +121.7      +123.0       +122.9
hold, FF          +8.5        +8.5         +8.4
TNS               -201.6      0.0          0.0
================  ==========  ===========  ================

The before column equals the sign-off setup of run R019 (-20.1 ps, TNS
-201.6 ps). The stage's hold reads 1.6 ps better than sign-off at both
corners (+25.5 ps and +6.9 ps in run R019). The repaired column times the
new buffers' nets without wires. The last column comes from a test copy of
the stage whose router was limited with ``-droute_end_iter 1``, which ran
two passes and left 169 violations, so it is an estimate of the repaired
slice and not a result. On that database a separate timing session in mode
shift reads hold +24.7 ps at SS and +6.6 ps
at FF, no pin is over the slew or capacitance limits, the cell list, SLVT
share (16.4%) and utilization (47.4%) checks pass, and 26,919 of the
27,053 nets of the routed slice keep their wires exactly.

The router's passes compare as follows.

===========================  =======================  ==================
Run                          Violations after pass    Time, threads
===========================  =======================  ==================
flow's route (run R018)      11,990 to 0 in 7         42 min, 11
control, no edit             110, then stopped        30 min a pass, 4
ECO                          859, 169, then DRT-1231  69 min, 4
===========================  =======================  ==================

The ECO's route stopped in its third pass, at 40%, on a flop that the
repair did not touch, with its scan-enable net kept as it was::

    [ERROR DRT-1231] Pin u_intake.g_cam\[1\].address_q\[35\]$_DFF_P_/SE does not have access point

Pin access had found points for every pin of the 28,218 cells at the start
of the route. The cause was not found in this session. The router also has
no ECO mode, so every pass visits every tile of the slice and costs about
as much as a pass of the flow's own route.

4. Not checked
==============

The ECO wrote no database, so the finish still takes the routed database
of run R018. The finish from an ECO database and the stage's last steps
after a clean route did not run (the test copy ran them after two passes).
Sign-off was not run on any ECO result, and the stage itself times only
mode func. The control run was not taken to its end, so it is not shown
that the unedited slice routes again to zero or that it avoids DRT-1231.
