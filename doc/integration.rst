.. ===========================================================================
.. integration.rst : datasheet for placing ha_top and ha_slice
.. ===========================================================================

=============================
Baroghil-HA Integration Notes
=============================

Baroghil-HA is the conflict tracker of a source-snoop home agent, built on
ASAP7 at 800 MHz. It is delivered as two hardened blocks. The top
(``ha_top``) is placed once per memory controller pair. It contains eight
instances of the slice (``ha_slice``), which are placed and routed inside the
top and are delivered for views and checks only. The chip places the top and
connects its north edge to the mesh stop, its south edge to the register
port, clocks, resets and test, and its M9 straps to the supply bumps.

Every figure below names the run that measured it (see the run table and
records). Figures that rest on the register file's typical-only model are
marked as estimates. What is not yet signed off is listed in section 12.

1. Outline and Orientation
==========================

Both outlines were fixed at RTL freeze. The blocks have the following sizes.

=========  ======================  ===========  =================================
Block      Outline                 Ratio        Placement
=========  ======================  ===========  =================================
top        552.96 x 276.48 um      2:1          R0, long edge north toward the
                                                mesh stop
slice      121.608 x 76.14 um      1.597:1      R0 inside the top, two rows of
                                                four
=========  ======================  ===========  =================================

The top is placed R0, so that its north edge faces the mesh stop with its
pins in the stop's order (section 2). The origin of both abstracts is the
lower-left corner of the outline. The routed top of run R052 is built at
this outline with eight copies of the slice of run R037.

2. Pins
=======

2.1 Top
-------

Every signal pin of the top is a 24 x 240 nm rectangle on M5, placed on an M5
track at the die edge. The pins are grouped as follows.

=======  ==========================================================  ======
Edge     Pins, west to east                                          Count
=======  ==========================================================  ======
north    every mesh-stop channel in the stop's port order (response  306
         0, completion, request, memory command, response 1), each
         as valid, credit, then data from bit 0
south    ``scan_in[0]`` to ``scan_in[35]``, ``scan_en``,             88
         ``test_mode``, ``reg_req``, ``reg_write``, ``reg_addr``,
         ``reg_wdata``
south    ``clk_reg``, ``rst_reg_n``, ``clk_core``, ``rst_core_n``,   5
         ``clk_scan``, at the middle of the edge
south    ``reg_ack``, ``reg_rdata``, ``scan_out[0]`` to              69
         ``scan_out[35]``
=======  ==========================================================  ======

The north order is the committed pin-order file
``flow/ha_top/pin_order.txt``, which is written from the stop's port list by
``flow/ha_top/write_pin_order.tcl`` and is never reordered by hand. The
north pins are spread evenly from 10 um inside the west corner to 10 um
inside the east corner. The south groups keep 10 um clear of each corner,
and the five clock and reset pins sit within 4 um of the middle of the edge,
where every clock tree is rooted. The LEF abstract gives the exact shapes.

2.2 Slice
---------

Every signal pin of the slice is on its north edge, on M5. The 130 inputs
fill the west half in the port order of the Baroghil-HA Interface, section
8, and end with ``clk`` at the middle of the edge. The 101 outputs fill the
east half. The slices of the south row are reached over the north row on M7
and down the vertical channels.

3. Layers and Blockages
=======================

The layers are used as follows.

=========  ==================  ================================  =======================
Block      Signal routing      Supply                            Obstruction in the LEF
=========  ==================  ================================  =======================
top        M1 to M7            M1 and M2 rails, M5 to M9 mesh,   M1 to M8 over the
                               pins on M9                        outline
slice      M1 to M6            M1 and M2 rails, M5 and M6        M1 to M6 over the
                               straps, pins on M6                outline
=========  ==================  ================================  =======================

Each abstract obstructs its occupied layers over the whole outline. M7 above
a slice belongs to the top, which routes its signals and drops its mesh onto
the slice's M6 straps there. M8 and M9 of the top carry only its supply mesh,
straps 1.6 um wide at a 10.8 um pitch. M8 is obstructed, because its straps
are no pins. Every M9 shape of the top is a supply pin, so M9 carries no
obstruction and the bumps land on the pins. No layer above the top is free
for the chip's signals, and the chip connects to the top only through the
edge pins and the M9 supply pins.

4. Power
========

4.1 Supply pins and feed points
-------------------------------

The top has one supply (``VDD``) and one ground (``VSS``), both at 0.7 V
typical. Its supply pins are its M9 straps, which run north to south. Each
rail is fed from bumps on a 50 um pitch in both directions, 11 columns by 6
rows or 66 bumps per rail, with the other rail's array offset by half a pitch
in x. A bump's 16 um pad lands on the M9 straps of its rail below it, and the
IR-drop analysis feeds each such strap at the pad's lower edge, centre and
upper edge. The feed points are written from the grid by
``flow/ha_top/write_bumps.tcl`` into ``signoff/ha_top.bumps.toml``, and the
chip's bumps must land on the same straps.

A slice exposes its grid as horizontal M6 straps, 0.288 um wide at a 5.4 um
pitch per rail, which the top's M7 straps feed from above.

4.2 IR drop and power
---------------------

The static IR-drop limit of 3% per rail is shared between the levels, because
their drops add. The shares and the measured drops are as follows.

=========  ======  =======  ===========================================  ======
Level      Share   Drop     Measured                                     Run
=========  ======  =======  ===========================================  ======
top        2.5%    17.5 mV  VDD 1.74% (12.2 mV), VSS 1.79% (12.5 mV)     R052
slice      0.5%    3.5 mV   VDD 0.28%, VSS 0.27%                         R037
=========  ======  =======  ===========================================  ======

The top's drop is analysed from the bump feed points of its sign-off
configuration, 240 on VDD and 210 on VSS, along the M9 straps under the
pads.

The power in the workload run of the top's testbench (1,000 requests, 2,000
responses and 1,000 completions per 1,000 cycles) is given below. Both
figures are estimates, because the register files' power comes from their
typical-only Liberty. Each register file adds the specification's 2 mW to
the figure that the IR-drop analysis uses.

=========  =========  ==============================================  ======
Level      Power      Basis                                           Run
=========  =========  ==============================================  ======
slice      15.43 mW   its own sign-off power run                      R037
top        135.6 mW   the top with each slice at 15.43 mW             R052
=========  =========  ==============================================  ======

5. Clocks
=========

The top has three clock ports. They are asynchronous to each other, and each
is driven from outside the block.

==============  ==========  =========  =============================================
Port            Frequency   Period     Drives
==============  ==========  =========  =============================================
``clk_core``    800 MHz     1.25 ns    slices, steering, output merge, register
                                       storage, mesh-stop ports
``clk_reg``     100 MHz     10 ns      register-port handshake
``clk_scan``    100 MHz     10 ns      both domains while ``test_mode`` is 1
==============  ==========  =========  =============================================

A clock multiplexer at the root of each domain selects the test clock when
``test_mode`` is 1: ``clk_scan`` at the core root, and a branch of the core
tree at the register domain's root. ``test_mode`` is static and must change only while every
clock is stopped. The slice's single clock pin ``clk`` is driven by the top's
core tree. The models count insertion from the clock pin and carry no source
latency, which the chip adds.

6. Resets and Programming
=========================

6.1 Resets
----------

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage synchronizer in its own clock. A domain leaves reset on the
second or third edge of its clock after the port rises.

==============  ============  =================================================
Port            Domain        Effect of a reset of this domain alone
==============  ============  =================================================
``rst_core_n``  ``clk_core``  Every core register and every slice is reset.
                              No inbound credit is returned and no message is
                              sent or taken until ``ENABLE`` is set again. A
                              register access in flight gets no acknowledge
                              while the core is in reset. After it, a write
                              not yet acknowledged is acknowledged without
                              effect and such a read is made again. An
                              acknowledged access whose ``reg_req`` is still
                              held is not made or acknowledged again.
                              ``STATUS.CORE_RESET`` reads 1.
``rst_reg_n``   ``clk_reg``   The register handshake returns to idle and
                              ``reg_ack`` is 0. The core and the mesh
                              channels keep running. An access in flight is
                              abandoned, and its write takes effect or not.
                              An acknowledged access whose ``reg_req`` is
                              still held starts nothing after the reset.
                              After power-up, ``reg_req`` must be 0 at a
                              ``clk_reg`` edge while ``rst_reg_n`` is
                              asserted.
==============  ============  =================================================

The chip must reset the stop's ends of the five mesh channels with
``rst_core_n``. The block's outbound credit counters reset to the stop's
buffer depth of 8 and expect no credit pulses after a reset, and its inbound
side grants its 8 credits per channel afresh once enabled.

6.2 Programming sequence
------------------------

After every core reset, software must program the block in this order before
any traffic is sent:

1. Write the participant mask ``PARTICIPANTS`` (0x000C). Every node that sends
   requests to the block must be in it, a node that caches nothing included.
2. Write 1 to ``CTRL.ENABLE`` (0x0004, bit 0).

``ENABLE`` can be set once per core reset, and a write of 0 while it is 1 is
refused and recorded in ``ERROR.DISABLE_REFUSED``. ``PARTICIPANTS`` is
refused while ``ENABLE`` is 1 and recorded in ``ERROR.MASK_REFUSED``. A
request from a node outside the mask is a fault of the system's
configuration. Release 1.0 (revision 1) neither detects nor records it.
Release 1.1 (revision 2) records it in ``ERROR.OUTSIDE_MASK`` (bit 3,
write-one-to-clear) and serves the request as before (Baroghil-HA Interface,
section 6.1). Software tells the two apart by ``ID`` bits 15:8, which read 1
and 2. The block then grants 8 credits on each inbound channel, one per
cycle.

7. Port Budgets
===============

Port delays count from the mean clock arrival at the block's registers, which
the written SDC names with ``-reference_pin`` at a register near that mean.
The budgets outside the top are these.

==========================  =======  ==========  ==========  ============
Ports                       Clock    Input       Output      Mode
==========================  =======  ==========  ==========  ============
mesh stop (``mesh_*``)      core     500 ps      550 ps      func
register port (``reg_*``)   reg      4 ns        4 ns        func
``scan_in``, ``scan_out``   core     125 ps      125 ps      func, unused
every data port             scan     4 ns        4 ns        shift, capture
==========================  =======  ==========  ==========  ============

Every hold budget is 0 ps. Inputs are driven by a ``BUFx2`` and outputs
load 5 fF, and every output of the top is held to the kit's 320 ps
transition at that load. The reset ports are asynchronous, and their assertion must reach
the block within one core period. Inside the top, each slice input and
output gets 625 ps, and ``rst_n`` and ``cfg_participants`` get 940 ps outside
the slice.

8. Scan
=======

The top's ports carry 36 chains of ``SDFHx1`` flops, whose output is
inverted, so a chain of odd length inverts the shifted data. Shift is entered
with ``test_mode`` at 1, which puts ``clk_scan`` on both domains, and
``scan_en`` at 1. A capture cycle is one ``clk_scan`` pulse with
``test_mode`` at 1 and ``scan_en`` at 0. The register domain then takes
``clk_scan`` through a branch of the core tree, and the paths between the
two domains are timed with their hold checks in the top's capture mode at
SS and FF, so a pattern generator can treat ``clk_scan`` as one clock and
needs to mask no endpoint. The chains are as follows.

==========  =====================  =========  ===============  ======
Chains      Owner                  Domain     Flops            Run
==========  =====================  =========  ===============  ======
0 to 31     slice ``k``: 4k to     core       892 or 893       R018
            4k+3                              each
32 to 34    top                    core       1,588 or 1,589   R052
35          top                    register   85               R052
==========  =====================  =========  ===============  ======

All 36 chains flush on the routed top of run R052. The longest chain loads in
about 16 us at 100 MHz.

9. Views
========

``make handoff`` writes the views of each block into ``build/handoff/NAME/``
from its signed layout and sign-off extraction, and loads each in the tool
that uses it. The views are these.

================================  ==============================================
File                              Use
================================  ==============================================
``NAME.gds``                      layout as signed, the top's with the
                                  slices
``NAME.lef``                      abstract for placement and routing
``ha_slice_CORNER.lib``           slice timing model, one corner each
``ha_top_MODE_CORNER.lib``        top timing model, one mode and corner each
``NAME.v``                        physical netlist with every cell and the
                                  supply pins, for LVS and the chip's netlist
``NAME.sim.v``                    netlist without fill, decap and tap cells,
                                  for simulation and timing
``NAME_CORNER.spef``              sign-off extraction (slow SS, typical TT,
                                  fast FF)
``NAME_MODE.sdc``                 constraints of mode func or shift, and of
                                  capture at the top
``NAME.cells.txt``                every master with its count, threshold
                                  class and verdict against the approved list
================================  ==============================================

CORNER is slow (SS, 0.63 V, 100 C), typical or fast. The timing models hold
no port driver and no source latency, and every input pin carries the kit's
320 ps transition limit, because the models' checks hold only for sharp
edges. The top's func models are clocked by ``clk_core`` and ``clk_reg``, and
its shift and capture models by ``clk_scan``, and all are timed on the
sign-off extraction of their corner. The slice's models are the ones that the top's
flow uses. They are timed on their writer's own extraction of the layout,
with ``scan_en`` free, so that they hold both the functional and the scan
arcs.
The SDC files are written from the level's constraints after the tree and the
slow extraction, as sign-off reads them, and hold clocks, case analysis
(``test_mode`` and ``scan_en``), port budgets, drivers, loads, derates and
the timing exceptions between the two domains.

Each view is then loaded by the tool that uses it. The abstract and the
models of every corner are linked in OpenROAD under a parent netlist that
instantiates the block, and each corner must time a path through it. Each
netlist is read in OpenSTA with every extraction and the SDC of every mode.
The check fails on a load error, on a warning of a missing pin, arc, port,
cell or corner, on a pin that the abstract, a model or the netlist lacks,
and on models whose arcs differ between corners.

The cell-list report lists every master with its count, its threshold class
and its verdict against the approved list, and fails on an instance outside
the list or an SLVT share above 32%. Physical cells count as instances, and
the SLVT share counts logic cells only. The delivered views of release 1.2
are written from the slice of run R037 and the top of run R052, whose
reports read as follows.

=========  ==========  ===========  ==========  =============  ========
Block      Layout      Instances    Masters     SLVT share     Outside
                                                               the list
=========  ==========  ===========  ==========  =============  ========
slice      run R037    67,333       159         15.9%          none
top        run R052    288,192      171         11.0%          none
=========  ==========  ===========  ==========  =============  ========

The top's count holds its own cells and the eight slice instances, whose
cells stand in the slice's report.

10. Timing at Sign-off
======================

The worst slacks at the slow and fast corners, in ps, from each block's own
sign-off are these.

=======  =======  ==========  =========  ==========  =========  =======
Block    Mode     SS setup    SS hold    FF setup    FF hold    Run
=======  =======  ==========  =========  ==========  =========  =======
top      func     +19.9       +18.6      +432.3      +3.1       R052
top      shift    +5,206.4    +12.6      +5,508.4    +3.1       R052
top      capture  +5,206.4    +12.6      +5,508.4    +3.1       R052
slice    func     +26.1       +32.2      +175.5      +10.1      R037
slice    shift    +8,776.1    +32.2      +8,925.6    +10.1      R037
=======  =======  ==========  =========  ==========  =========  =======

The top's worst hold in every mode is a scan hop in the steering's input
register. The 152 paths between the two domains meet hold in capture with
more room. The reset paths, held to 1.25 ns from ``rst_core_n`` and
``rst_reg_n`` to the synchronizers, read +1,168.2 ps at SS in every mode.
Flat timing of the top with its eight slices reads the same in every mode
and corner, with the reset paths counted as setup (own script, run R052).

11. Estimates
=============

The register file (``fakeregfile_64x64``) has a typical view only. Its
timing is derated by 10% each way in every corner, and the following figures
rest on it and are estimates:

- every slice arc that passes a register file, in the slow and fast models
  of the slice and of the top,
- the power of the slice and of the top (section 4.2),
- the IR drop, whose current includes the register files' power.

12. Sign-off Status
===================

Release 1.1 (commit 63eec5a) is signed off: one ``make signoff`` from a
clean checkout (run R045) gave SIGNOFF PASS for the slice, the top and the
top after the outside-mask ECO, with the project's own checks passing, and
``make handoff`` on its databases built and loaded every view (run B014).

Release 1.2 keeps every pin, port budget and view format, and adds the
capture mode. Its slice gives SIGNOFF PASS. Its top (run R052) meets every
limit of the specification in func, shift and capture and gives SIGNOFF
OPEN, because the project's goals of +4.0 ps of hold at FF and of power
under release 1.1's read +3.1 ps and 135.59 mW, and its own bound on own
instances is missed by 27. The figures above are release 1.2's where they
name run R052. ``make handoff`` on its databases wrote and loaded every view
of both levels (run R052), so the views in ``build/handoff/`` are release
1.2's. No ``make signoff`` from a clean checkout has run on it.
