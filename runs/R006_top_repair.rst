.. ===========================================================================
.. R006_top_repair.rst : setup repair of the placed top
.. ===========================================================================

=====================================
R006 Top Setup Repair at Placement
=====================================

1. Run
======

``flow/ha_top/repair_placed.tcl`` read the placed top of run R005, timed it in
mode func at the slow corner with estimated wires and ideal clocks, repaired
setup, legalized and wrote ``build/ha_top/repaired.odb``, at commit
543cec5 with the repair script added. It took about one minute on 4 threads.

2. Result
=========

Repair brought the top within 1.4 ps of setup. The following table compares
the placed and repaired databases.

==========================  ==============  ==============
Figure                      R005 placed     R006 repaired
==========================  ==============  ==============
Worst setup slack, func     -126.2 ps       -1.4 ps
Setup TNS, func             -8,625 ps       -2.1 ps
Violating endpoints         226             2
==========================  ==============  ==============

The resizer's lines::

    [INFO RSZ-0094] Found 226 endpoints with setup violations.
    [INFO RSZ-0099] Repairing 226 out of 226 (100.00%) violating endpoints...
    worst slack max -1.4
    tns max -2.1

The two remaining endpoints are bits of the response steering register
(``u_steer.slice_rsp_data[222]`` at -0.78 ps).

3. Decision
===========

The repair becomes a stage of the top flow (``make top-repair``), because the
fences of global placement keep timing-driven placement off. The steering
path stays the top's critical path and is watched after the clock tree.

4. Not checked
==============

Hold, the clock tree and routing were not run. The flow's own SDC mode still
times ``scan_en`` against ``clk_core`` (run R005), which this repair, in mode
func, does not see.
