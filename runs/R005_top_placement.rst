.. ===========================================================================
.. R005_top_placement.rst : top placement against the cut slice
.. ===========================================================================

=====================================
R005 Top Placement
=====================================

1. Run
======

The top flow ran on 6 threads from the slice's views (written one corner per
session from the placed slice of run R004) through synthesis, floorplan,
slice placement, grid, fenced global placement with scan stitching, resize
and detailed placement, at commit 543cec5.

2. Result
=========

The floorplan checks pass, and setup in func is missed by 126 ps on one
register path before any timing repair. The following table gives the
figures.

==================================  ==========================================
Figure                              Value
==================================  ==========================================
Die                                 570.24 x 285.12 um (2:1)
Widest channel between slices       11.916 um
Own cells at synthesis              24,678 (4,766 core and 87 register flops)
Own cells placed, without taps      26,579
SLVT share, placed                  14.7%
Worst reg-to-reg setup, SS, func    -126.3 ps (response 1 queue to steering)
Worst setup, flow mode              -2383 ps (scan_en input, see below)
==================================  ==========================================

The own checks gave::

    PASS  top_channels     widest channel 11.916 um
    PASS  top_pin_order    306 north pins in order
    PASS  top_pin_sides    162 pins on the south edge
    PASS  top_orientation  8 slices R0, fixed
    PASS  top_layers       ports to M7, slice pins to M6, M8 and M9 supplies only

The worst register path runs from the response-1 queue's write pointer at
the east end of the north edge to the steering register, whose slice choice
needs the head of the response-0 queue at the west end::

    Startpoint: u_steer.u_rsp1_queue.u_queue.write_pointer[0]
    Endpoint:   u_steer.slice_rsp_data[220]
                -126.25   slack (VIOLATED)

3. Diagnosis
============

Response 0 and response 1 stand at opposite ends of the north edge in the
stop's order, so the conflict check between their heads spans the die. This
is the known risk of the requirements. The flow's own SDC mode leaves
``scan_en`` free so that shift paths get hold repair, and times it against
``clk_core`` with the nominal 125 ps scan budget; repair_design then strings
about 30 buffers on its tree, and that path reads -2383 ps. Sign-off's func
mode holds ``scan_en`` at 0 and its shift mode times it at 10 ns, so neither
sees this path, but the flow's repair would chase it.

4. Next
=======

Time ``scan_en`` in the flow mode against the shift clock, repair timing at
placement, and if the steering path still misses, take its conflict check
from registered queue heads placed at the middle of the north band. The
latency budget has one spare cycle for that.

5. Not checked
==============

No timing repair, clock tree, hold, routing, IR drop or power was run. The
slice views carry a preview clock tree built only for writing them, so all
slice timing seen from the top is an estimate.
