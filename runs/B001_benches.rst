.. ===========================================================================
.. B001_benches.rst : functional sign-off groups on both levels
.. ===========================================================================

=====================================
B001 Testbenches on Both Levels
=====================================

1. Run
======

``signoff run --only design,bench`` ran on both levels at commit 543cec5,
with the slice RTL that follows the model-checked rules.

2. Result
=========

Every run of both benches passed. The following table lists the groups.

==========  ============  ==================  ===========
Level       design        bench               Time
==========  ============  ==================  ===========
ha_slice    14 of 14      11 of 11            116 s
ha_top      14 of 14      16 of 16            267 s
==========  ============  ==================  ===========

The top's workload and latency runs gave the figures that the locked goals
read::

    figures: bench_req_per_kcycle=1000 bench_rsp_per_kcycle=2000
             bench_out_per_kcycle=1000 bench_cycles=1513 bench_latency_cycles=10

3. History
==========

The first top bench passed 9 of its 11 runs when built by hand against the
kit's Verilog flop models. The core_reset and reg_reset failures came from
those models, which assign with blocking statements, so both stages of a
reset synchronizer stepped on one edge. Under the sign-off command's own
cell models both runs passed, and the RTL was left as it was. The first
slice bench failed 5 of 8 runs: four came from the bench still sized for 32
entries after ``ENTRIES`` became 24, and one was a real fault (the oldest
waiter was misjudged for entries made live by a response), which was fixed.

4. Not checked
==============

Coverage, gate-level simulation and the full mutant draw are not part of
this record.
