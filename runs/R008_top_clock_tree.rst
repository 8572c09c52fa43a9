.. ===========================================================================
.. R008_top_clock_tree.rst : the top's clock tree and the scan enable budget
.. ===========================================================================

=======================================
R008 Top Clock Tree and Scan Enable
=======================================

1. Runs
=======

Four attempts built the top's tree between commits b3e9668 and 68afe2c. The
first two ran on a top placed against views of the placed slice, in a
scratch session, to read the tree before the routed slice existed. The last
two were full runs of ``make top-final`` against the routed slice of run
R007, and both were stopped after the tree, because its repair went wrong.

2. Scan enable in the flow mode
===============================

The flow's own SDC mode first timed ``scan_en`` against ``clk_core`` with
the 125 ps budget of the scan ports (run R005). After the tree, the stock
repair had buffered its 4,800 loads as one chain of 34 buffers from the
south pins to the far skid buffers::

    Startpoint: scan_en (input port clocked by clk_core)
    Endpoint: u_slice3 (rising edge-triggered flip-flop clocked by clk_core)
      14.57 2937.45 ^ u_slice3/scan_en (ha_slice)
    -1415.44   slack (VIOLATED)

The tester changes ``scan_en`` only while the chains are stopped, and
sign-off times it against ``clk_scan`` (10 ns) in shift. The flow mode was
given the same eight core periods, first as a multicycle path from the port.
The whole path set into the register domain then had its hold check moved
by 70 ns, so the hold repair read -59.4 ns on the register domain's scan
enables and put 561 buffers on them, which broke setup (-281.7 ps). Limiting
the multicycle path to ``-to [get_clocks clk_core]`` changed nothing: the
flow writes the SDC again after floorplan, and ``write_sdc`` drops the
``-to`` clock of that exception (``3_place.sdc`` holds
``set_multicycle_path -hold -from [get_ports {scan_en}] 7``). The flow mode
now lets ``scan_en`` arrive seven core periods early instead, which needs no
exception and survives ``write_sdc``.

3. Clusters of the register tree
================================

The slices' views carry their own insertion (313 to 390 ps at the slow
corner), so the builder puts the slices on a macro tree and delays the
register tree by a chain of buffers at the root to meet the slices'
registers. With its default clusters one leaf buffer in the north band took
268 ps and the response steering path read -310.7 ps before repair. Clusters
of at most 20 registers within 30 um gave the following figures, before
repair, in the scratch session.

================================  ===============  ===============
Figure                            default          20 within 30 um
================================  ===============  ===============
Worst func setup, before repair   -310.7 ps        -145.9 ps
Setup TNS, before repair          -71,849 ps       -22,886 ps
Latency of the top's registers    420 to 963 ps    825 to 965 ps
================================  ===============  ===============

4. Not checked
==============

The scratch sessions timed the slow corner alone, with estimated wires. The
result of the run with the early scan enable is in run R010.
