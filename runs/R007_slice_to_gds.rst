.. ===========================================================================
.. R007_slice_to_gds.rst : slice from placement to GDS
.. ===========================================================================

==============================
R007 Slice Clock Tree to GDS
==============================

1. Run
======

The slice flow ran from synthesis to GDS at commit b3e9668 (``make
slice-final``, 8 threads): the placed slice of run R004's settings, then the
new clock-tree, global-route, detailed-route and finish stages. Synthesis and
placement took 24 minutes, the tree and its repair 14, global routing 10,
detailed routing 73 and the finish 3.

2. Clock tree and repair
========================

The tree is built from LVT buffers on M5's wire model, and the SDC is read
again once it exists, so that the port budgets count from the registers'
mean arrival. Before repair the record register file's read clock gate was
the worst endpoint, because its clock pin sits two levels from the root and
the flops sit four or five deep, so the gate's enable lost the difference::

     369.78 source latency u_intake.g_row[23].g_pair[2].same_q$_SDFFE_PP0P_/CLK ^
    -144.37 target latency u_out.u_record_sram.u_read_gate.u_icg/CLK ^

The following table gives the slack at each stage, at the slow and fast
corners together, with the flow's own margins (10 ps setup, 15 ps hold).

=======================  ===========  ===========  ==========================
Stage                    Setup        Hold         Repair
=======================  ===========  ===========  ==========================
Tree, before repair      -113.8 ps    -45.9 ps     1,524 hold endpoints
Tree, after repair       +12.6 ps     +2.3 ps      18 setup and 65 hold buffers
Global route             +10.9 ps     +1.7 ps      10 setup buffers, no hold
=======================  ===========  ===========  ==========================

Hold stayed under its 15 ps margin on the retimed reset flop (``rst_q_n``)
and a participant mask bit, both behind input ports whose budget counts from
the mean clock arrival.

3. Routing
==========

Global routing ended without overflow (M2 56.5%, M3 43.5%, M4 44.1%, M5
14.9%, M6 22.6% of resources). Detailed routing needed seven iterations::

    Number of violations = 11734.
    Number of violations = 2420.
    Number of violations = 2022.
    Number of violations = 42.
    Number of violations = 4.
    Number of violations = 4.
    Number of violations = 0.

Most of the early violations were M2 end-of-line keep-outs (618) and M3
spacing (282) in the dense logic, and each of the first three iterations
took 16 minutes.

4. Result
=========

The following table gives the routed slice.

==============================  =====================================
Figure                          R007
==============================  =====================================
Die                             126.9 x 79.38 um (1.599:1)
Instances without fill          28,603 (27,369 logic, 1,150 taps)
Flops                           3,569 (4 chains of 892 to 893)
Utilization (own check)         43.9% (4,232 of 9,632 um2)
SLVT share                      15.4%
Clock buffers and inverters     815
Router violations               0
Wire length                     274,159 um
Flow's own IR drop estimate     0.37% VDD, 0.42% VSS at 20.3 mW
==============================  =====================================

5. Findings
===========

The four-state run on the routed netlist found ``scan_out`` unknown in 37 of
71 cycles after reset, because every chain ends on a data flop without a
reset. The stitcher was changed after this run (commit a023bda) to end each
chain on a flop with an active-low synchronous reset. The routed slice here
still has the old chain ends.

At 43.9% the slice is below its 48% target. The core that holds the routed
cell area at 48% is 8,817 um2, which at 1.6:1 is a die of 121.608 x 76.14 um
(2,252 sites by 282 rows, 47.9%). The outline is not changed in this run.

6. Not checked
==============

Sign-off figures of this database are in run R009.
