.. ===========================================================================
.. R052_top_register_ack_register.rst : top with reg_ack from a register
.. ===========================================================================

=============================================
R052 Top with the Acknowledge from a Register
=============================================

1. Run
======

The top was built to GDS with ``make top-final NUM_CORES=12`` at commit
eeeacdc, from synthesis on, against the slice of run R037 (unchanged, and
still SIGNOFF PASS). Its RTL holds one change after run R051, in
``ha_reg_cdc``, with its reason:

- Review rows K1, K2 and K5 of the register-port change. ``reg_ack`` fell
  asynchronously with ``rst_core_n`` (K2), so a requester that samples it
  through the port's 4 ns budget could take an acknowledge that the
  acknowledged mark, sampled at the edge, missed. The read was then made
  again and its acknowledge answered the next access. The register reset
  cleared the mark (K1), so a request held across that reset after its
  acknowledge started a new access with whatever the bus then carried. The
  flag also gated the load of ``reg_rdata`` (K5), so a core reset just
  before the completing edge could set the acknowledge and leave some data
  bits unloaded.
- ``reg_ack`` is now the acknowledge register itself, the mark is not
  cleared by the register reset, and ``reg_rdata`` loads on the
  synchronized acknowledge alone.

The top bench's new cases fail on the previous RTL and pass with the
change. All 12 bench runs pass on the RTL, and coverage and mutants pass.

===================  ==============================  =============
Case                 Previous RTL                    This run
===================  ==============================  =============
ack_reset_window     40 of 60 points fail, 8 of      60 of 60 pass
                     them on behaviour
held_past_reg_reset  27 of 35 points fail, 18 of     35 of 35 pass
                     them on behaviour
===================  ==============================  =============

The behaviour failures of ``ack_reset_window`` are the points at which the
reset falls between the requester's sample (1 or 3 ns before the edge) and
the edge. There the next ``ID`` read returned 0x00000000 after one edge, or
the held access was acknowledged again. The other failures are ``reg_ack``
changing between two ``clk_reg`` edges, which interface 2.3 no longer
allows. K5 has no bench case, because a zero-delay simulation cannot place
the flag's fall inside a flop's setup window.

2. Layout
=========

The tree stage hung the register multiplexer's test input on the same core
tree net as in run R051, with one more delay buffer:

.. code-block:: text

   capture: multiplexer input on clknet_2_0_1_clk_core_root_regs at 547.2 ps, registers 709.5 ps, core 736.3 ps
   capture: 4 delay buffers before the register multiplexer, registers 768.7 ps, core 736.5 ps

Hold repair inserted 1,290 buffers after the tree and 496 at global route.
Global route ended with overflow 0, and the detailed route with 0
violations after three optimization passes (34 min on 13 threads).

The ECO stage's func pass read setup +19.9 ps at SS and hold -5.5 ps at FF
on its extraction, repaired hold to +5.3 ps with 7 buffers and routed 39
nets to 0 violations. It then read +3.2 ps at FF. The shift pass changed no
net. The capture pass read -22.9 ps at FF on
``u_reg_cdc.u_request_sync.first_stage``, repaired the two paths between
the domains with 4 buffers and routed 7 nets to 0 violations.

3. Sign-off
===========

``signoff run signoff/ha_top.toml -j 14 --record`` at commit 853840a read
SIGNOFF OPEN with 28 checks passed and ``goals`` open. Every check of the
specification's limits passes in func, shift and capture. A second run of
the same databases at commit 4c64390, with the pending rows and the
recorded figures of this run, read SIGNOFF OPEN with 29 checks passed, the
``record`` check now comparing the figures equal.

=======  =========  ========  =========  ========  =========  ========
Mode     SS setup   SS hold   TT setup   TT hold   FF setup   FF hold
=======  =========  ========  =========  ========  =========  ========
func     +19.9      +18.6     +310.3     +13.0     +432.3     +3.1
shift    +5,206.4   +12.6     +5,398.2   +9.5      +5,508.4   +3.1
capture  +5,206.4   +12.6     +5,398.2   +9.5      +5,508.4   +3.1
=======  =========  ========  =========  ========  =========  ========

The figures are in ps. The reset paths, timed by a maximum delay of
1.25 ns from ``rst_core_n`` and ``rst_reg_n`` to the synchronizers' set
pins, read +1,168.2 ps at SS in every mode, and sign-off lists them as
recovery. In run R051's report the same paths gave the setup figure of
shift and capture (+1,184.7 ps). A probe of run R051's database on
placement estimates found them as its worst paths in shift (+1,158.8 ps).

The worst hold in every mode at FF is one scan hop,
``u_steer.req_pin_data[42]`` to the SI pin of ``u_steer.req_pin_data[44]``,
at +3.1 ps, and the next endpoint reads +5.9 ps. The goals against release
1.1 read as follows.

==============  ==================  ==========  ==========
Goal            Bound               R051        R052
==============  ==================  ==========  ==========
cell_area_um2   under 4,955.6       4,714.5     4,614.9
power_mw        under 135.45        135.63      135.59
hold_slack_ns   at least +4.0 ps    +0.6 ps     +3.1 ps
==============  ==================  ==========  ==========

IR drop reads VDD 1.74% and VSS 1.79%. The synthesized top holds 24,776
cells of its own.

4. Own checks
=============

On the same databases:

- flat timing (``make check-flat``) passes in func, shift and capture at
  slow and fast, with the figures above (setup includes the reset paths,
  so shift and capture read +1,168.2 ps at slow), and its self-test passes,
- shift domains: 152 endpoints between the domains, each on a D input that
  ``scan_en`` deselects, and its self-test passes,
- scan shift: all 36 chains flush (core chains 1,588 and 1,589 flops, the
  register chain 85),
- four-state reset run: slice and top pass,
- final checks: the cell list and the SLVT share (11.0%) at every saved
  stage, the slice's floorplan and scan checks, and the top's channels,
  pins, orientation, layers and hold buffers (1,808 against 2,000) pass.
  ``top_own_cells`` fails at 32,027 against 32,000 and stands in
  ``signoff/pending``.

The hand-off (``make handoff``) failed at first, because it wrote a capture
SDC for the slice, whose constraints have no capture mode. It now writes
func and shift for the slice and all three modes for the top, and passes:

.. code-block:: text

   CELLS PASS ha_slice: 67333 instances of 159 masters on the list, SLVT 15.9%
   CELLS PASS ha_top: 288192 instances of 171 masters on the list, SLVT 11.0%
   LOAD PASS ha_top netlist capture fast: clocks clk_scan clk_scan_reg, worst setup 1209.8, hold 3.1
   HANDOFF PASS: build/handoff/ha_slice and build/handoff/ha_top

A CI run of commit 853840a from a clean clone on 3 cores passed its 15
steps in 1,847 s. Not run: ``make signoff`` from a clean checkout, since the
databases were built in one build folder with the flow above.
