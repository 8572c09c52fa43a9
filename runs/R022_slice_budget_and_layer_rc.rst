.. ===========================================================================
.. R022_slice_budget_and_layer_rc.rst : the slice with its new budget and RC
.. ===========================================================================

==============================================
R022 Slice with a New Budget and Fitted RC
==============================================

1. Run
======

``make slice-grt`` and then ``make slice-final`` (5 and 6 threads, on a
machine loaded to about 20) ran at commit c3b0dd7 from the floorplan. Three
changes came from the records of runs R018 to R020:

- The reset and participant-mask inputs are split 940 ps outside and 310 ps
  inside the slice (Specification 11.2), from 1,000 and 210 ps. Their flops
  already sat beside their pins (``rst_q_n`` 2 um from ``rst_n``, the mask
  flops within 3 um of theirs), so the small inside budget, not placement,
  was what left no room for both the hold buffers and the setup margin.
- Every stage estimates wires with layer values fitted to the extraction of
  run R018 (``flow/ha_slice/layer_rc.tcl``, written by ``make slice-rc``).
- The repairs' setup margin is 60 ps, from the gap that remains with them.

Its sign-off run is R026.

2. Correlation
==============

On the routed slice of run R018, the global-route estimate and the sign-off
extraction compared as follows on the worst endpoints at SS. The fit uses
26,530 signal nets, and its totals match extraction within 1.1% in
resistance and 3.6% in capacitance.

=============================  ====================  ====================
Endpoints (worst by            Estimate's optimism,  Estimate's optimism,
extraction)                    platform values       fitted values
=============================  ====================  ====================
20                             89.7 ps median        42.4 ps median
100                            86.7 ps, p90 96.8     42.4 ps, p90 49.7
500                            75.6 ps, p90 90.1     40.9 ps, p90 47.9
=============================  ====================  ====================

The worst endpoint of run R019 read +77.1 ps by the old estimate and
-20.1 ps by extraction. With the fitted values the estimate reads +34.3 ps,
so the margin of 70 ps that run R016 needed was mostly the estimate's
optimism. The remaining gap comes from coupling and from the detailed
route's detours, which no layer value can carry.

3. Results
==========

=====================================  ================  ================
Figure                                 R018              R022
=====================================  ================  ================
tree repair: setup, hold (estimate)    +70.5, +15.0 ps   +71.9, +15.0 ps
tree repair: hold buffers              1,637             1,766
global route repair: setup from/to     (stopped on 79    +6.7 to +61.8 ps
                                       port paths)
global route overflow                  0                 0
router violations, passes              11,990, 7         12,555, 7
cells without fill and taps            27,021            27,061
routed over the core                   47.4%             47.2%
SLVT share                             16.4%             15.9%
=====================================  ================  ================

The port-retimed flops needed no buffer from the hook after the tree's
repair, because the repair itself could buffer them within the new budget.
The own checks pass on the routed slice: cell list, SLVT, outline,
utilization, macros, keep-outs, pins, layers and chains (892, 892, 892 and
893 flops), the scan flush of all four chains and the four-state run (every
control output known in 71 cycles).
